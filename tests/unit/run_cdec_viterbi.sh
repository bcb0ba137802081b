#!/bin/sh
# ==============================================================================
# run_cdec_viterbi.sh : build and run the decoder partition testbench
# ==============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/decoder/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# Case file against the reference model
python3 "$root/tests/unit/cdec_viterbi_case.py" --check

# The SRAM model needs FUNCTIONAL and its behavioural core as a separate file
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module cdec_viterbi_tb -Mdir "$out/obj" \
  "$root"/rtl/cdec_clock_gate.sv \
  "$root"/rtl/cdec_mbist.sv \
  "$root"/rtl/cdec_acs.sv \
  "$root"/rtl/cdec_acs_array.sv \
  "$root"/rtl/cdec_branch_metric.sv \
  "$root"/rtl/cdec_depuncture.sv \
  "$root"/rtl/cdec_traceback.sv \
  "$root"/rtl/cdec_sram_traceback.sv \
  "$root"/rtl/cdec_viterbi.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  "$root/tests/unit/cdec_viterbi_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The runs of the partition's design file, each from reset
runs=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$root/designs/cdec_viterbi.json")

cd "$root"
failed=0
for run in $runs; do
  name=${run#+test=}
  "$out/obj/Vcdec_viterbi_tb" "$run" +period_ns=10 > "$out/run_$name.log" 2>&1 || true
  grep "^ok\|BENCH\|FIGURE\|%Error\|Assertion" "$out/run_$name.log" | sed "s/^/$name: /"

  # Verilator prints its own report after $finish
  if ! grep -q "^BENCH PASS$" "$out/run_$name.log" || grep -q "BENCH FAIL\|%Error" "$out/run_$name.log"; then
    failed=$((failed + 1))
  fi
done

echo "$failed runs failed"
[ "$failed" -eq 0 ]
