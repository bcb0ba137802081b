#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : the checks that CI runs on every landing
# ============================================================================

# Each check's output goes to build/checks/NAME.log. A check that can't run
# counts as failed.
cd "$(dirname "$0")/.."
logs=build/checks
mkdir -p "$logs"
rm -f "$logs"/*.log
cores=${NUM_CORES:-4}
signoff_cores=${SIGNOFF_CORES:-$cores}

passed=0
failed=0

record() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
  return "$status"
}

run() {
  local name=$1 start=$SECONDS
  shift
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? "$start"
}

# Decoder partition through detailed placement, beside the bench
place_start=$SECONDS
make cdec_viterbi-place NUM_CORES="$cores" > "$logs/cdec_viterbi_place.log" 2>&1 &
place=$!

# Chip synthesis with the partition as a black box, and the chip's
# constraints checked early on that netlist, beside the bench
chip_start=$SECONDS
make gemshorn_cdec-early-synth NUM_CORES=2 > "$logs/gemshorn_cdec_early.log" 2>&1 &
chip=$!

# Reference model and the bench's case files
run model python3 model/test_model.py
run cases python3 tests/gen_cases.py --check
run viterbi_cases python3 tests/unit/cdec_viterbi_case.py --check

# Chip bench; coverage and mutants once the bench passes
if run bench signoff run -j "$signoff_cores" signoff/gemshorn_cdec.toml --only lock,design,bench --out build/signoff/gemshorn_cdec.bench; then
  run coverage signoff run -j "$signoff_cores" signoff/gemshorn_cdec.toml --only coverage --out build/signoff/gemshorn_cdec.coverage
  run mutants signoff run -j "$signoff_cores" signoff/gemshorn_cdec.toml --only mutants --out build/signoff/gemshorn_cdec.mutants
fi

# Decoder partition's own bench, with its coverage and mutants
if run viterbi_bench signoff run -j "$signoff_cores" signoff/cdec_viterbi.toml --only lock,design,bench --out build/signoff/cdec_viterbi.bench; then
  run viterbi_coverage signoff run -j "$signoff_cores" signoff/cdec_viterbi.toml --only coverage --out build/signoff/cdec_viterbi.coverage
  run viterbi_mutants signoff run -j "$signoff_cores" signoff/cdec_viterbi.toml --only mutants --out build/signoff/cdec_viterbi.mutants
fi

# Inverse bit address blocks against the model's inverse permutation
run inverse_block env BANK_BUILD=build/bank sh tests/unit/run_cdec_inverse_block.sh

wait "$place"
record cdec_viterbi_place $? "$place_start"
run cdec_viterbi_placed make cdec_viterbi-placed
run cdec_viterbi_targets make cdec_viterbi-check
run cdec_viterbi_faults make cdec_viterbi-check-faults

# Constraints of the partition, early, on its placed database
run cdec_viterbi_early make cdec_viterbi-early

wait "$chip"
record gemshorn_cdec_early $? "$chip_start"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
