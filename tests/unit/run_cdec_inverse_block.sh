#!/bin/sh
# ==============================================================================
# run_cdec_inverse_block.sh : build and run the inverse bit address testbench
# ==============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BANK_BUILD:-$root/build/bank}/inverse_block
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
blocks="13:2 21:1"
mkdir -p "$out"

# --fault changes one expected value, so the runs must fail
fault=
[ "$1" = "--fault" ] && fault=--fault
began=$(date +%s)
mark=$began

step() {
  now=$(date +%s)
  echo "-- $1: $((now - mark)) s"
  mark=$now
}

# Expected values of each block from the reference model
for block in $blocks; do
  t0=${block%:*}
  python3 "$root/tests/unit/cdec_inverse_block_case.py" --t0 "$t0" --lanes "${block#*:}" $fault \
    > "$out/t0_$t0.txt"
done
step "expected values"
echo "-- RTL from $rtl"

# Both blocks are built at once, two threads and one
jobs=2
pids=
for block in $blocks; do
  t0=${block%:*}
  verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style \
    -GT0="$t0" -GLANES="${block#*:}" --top-module cdec_inverse_block_tb -Mdir "$out/obj$t0" \
    -y "$rtl" "$rtl/cdec_inverse_block.sv" \
    "$root/tests/unit/cdec_inverse_block_tb.sv" > "$out/build$t0.log" 2>&1 &
  pids="$pids $!"
  jobs=1
done
built=0
for pid in $pids; do
  wait "$pid" || built=1
done
if [ $built -ne 0 ]; then
  for block in $blocks; do
    tail -30 "$out/build${block%:*}.log"
  done
  exit 1
fi
step "build"

cd "$root"
status=0
for block in $blocks; do
  t0=${block%:*}
  echo "== t0 $t0, ${block#*:} lane(s)"
  "$out/obj$t0/Vcdec_inverse_block_tb" +case="$out/t0_$t0.txt" > "$out/run$t0.log" 2>&1 || true
  grep -v "^- " "$out/run$t0.log"
  if ! grep -q "^BENCH PASS$" "$out/run$t0.log" || grep -q "BENCH FAIL\|^ERROR\|%Error" "$out/run$t0.log"; then
    status=1
  fi
  step "run, t0 $t0"
done

echo "-- wall time $(( $(date +%s) - began )) s"
exit $status
