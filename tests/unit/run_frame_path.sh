#!/bin/sh
# ==============================================================================
# run_frame_path.sh : build and run the frame path unit testbenches
# ==============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FRAME_BUILD:-$root/build/frame}/unit
mkdir -p "$out"
failed=""

# run_bench NAME PLUSARGS SOURCES...: the last line must be BENCH PASS
run_bench() {
  name=$1
  plusargs=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" -Mdir "$out/$name" \
    "$@" "$root/tests/unit/${name}_tb.sv" > "$out/$name.build.log" 2>&1 || {
      tail -20 "$out/$name.build.log"
      failed="$failed $name"
      return 0
    }
  began=$(date +%s)
  (cd "$root" && "$out/$name/V${name}_tb" $plusargs) > "$out/$name.log" 2>&1 || true
  grep "^FIGURE" "$out/$name.log" || true
  echo "$name: $(grep -v "^-" "$out/$name.log" | tail -1) ($(( $(date +%s) - began )) s)"
  if [ "$(grep -v '^-' "$out/$name.log" | tail -1)" != "BENCH PASS" ]; then
    failed="$failed $name"
  fi
}

# Expected cell positions of every N_MUX from the reference model. The
# option --fault changes one of them, so the permutation bench must fail.
fault=
[ "$1" = "--fault" ] && fault=--fault
python3 "$root/tests/unit/cdec_permutation_case.py" $fault > "$out/permutation.txt"

run_bench cdec_permutation "+case=$out/permutation.txt" "$root/rtl/cdec_permutation.sv"
run_bench cdec_cell_writer "" "$root/rtl/cdec_permutation.sv" "$root/rtl/cdec_cell_writer.sv"
run_bench cdec_frame_sequencer "" "$root/rtl/cdec_frame_sequencer.sv"
run_bench cdec_output_packer "" "$root/rtl/cdec_output_packer.sv"

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
