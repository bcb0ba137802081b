#!/bin/sh
# ==============================================================================
# run_cdec_level_reader.sh : build and run the level reader unit testbench
# ==============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BANK_BUILD:-$root/build/bank}/reader
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases="sdc_qpsk sdc_qpsk_half sdc_qpsk_short sdc_16qam msc64_low msc64_workload msc16 restart"
mkdir -p "$out"

# --fault changes one expected soft bit of every case, so every run must fail
fault=
[ "$1" = "--fault" ] && fault=--fault
began=$(date +%s)

# Cells and the expected soft bits of every case from the reference model
for name in $cases; do
  python3 "$root/tests/unit/cdec_level_reader_case.py" $fault "$name" > "$out/$name.txt"
done

# Readers 1 and 2 with one address lane as in the core, and once with two.
# The SRAM model needs FUNCTIONAL and its behavioural core as a separate file.
for lanes in 1 2; do
  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -GOTHER_LANES=$lanes --top-module cdec_level_reader_tb -Mdir "$out/obj$lanes" \
    "$root/rtl/cdec_sram_bank.sv" \
    "$root/rtl/cdec_bank_arbiter.sv" \
    "$root/rtl/cdec_inverse_table.sv" \
    "$root/rtl/cdec_inverse_builder.sv" \
    "$root/rtl/cdec_inverse_skips.sv" \
    "$root/rtl/cdec_inverse_lane.sv" \
    "$root/rtl/cdec_inverse_block.sv" \
    "$root/rtl/cdec_demapper.sv" \
    "$root/rtl/cdec_level_reader.sv" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/cdec_level_reader_tb.sv" > "$out/build$lanes.log" 2>&1 || { tail -30 "$out/build$lanes.log"; exit 1; }
done
echo "-- build: $(( $(date +%s) - began )) s"

cd "$root"
status=0
for run in $cases msc64_low:2 restart:2; do
  name=${run%:*}
  lanes=1
  [ "$run" != "$name" ] && lanes=${run#*:}
  echo "== $name, readers 1 and 2 with $lanes lane(s)"
  mark=$(date +%s)
  "$out/obj$lanes/Vcdec_level_reader_tb" +case="$out/$name.txt" > "$out/$name.$lanes.log" 2>&1 || true
  grep -v "^- " "$out/$name.$lanes.log"
  echo "-- run: $(( $(date +%s) - mark )) s"
  if ! grep -q "^BENCH PASS$" "$out/$name.$lanes.log" || grep -q "BENCH FAIL\|%Error" "$out/$name.$lanes.log"; then
    status=1
  fi
done
echo "-- wall time $(( $(date +%s) - began )) s"
exit $status
