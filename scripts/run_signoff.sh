#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : every level from a clean build to sign-off
# ============================================================================

# Runs on after a failure, so that one pass lists all the next work; each
# step's output goes to build/checks/signoff_NAME.log.
cd "$(dirname "$0")/.."
logs=build/checks
mkdir -p "$logs"
cores=${NUM_CORES:-4}

passed=0
failed=0

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/signoff_$name.log"
    tail -n 5 "$logs/signoff_$name.log" | sed 's/^/    /'
  fi
}

rm -rf build/cdec_viterbi build/gemshorn_cdec build/gemshorn_cdec_eco build/gemshorn_cdec_eco2

# Decoder partition, with the views that the chip reads
run cdec_viterbi_views make cdec_viterbi-views NUM_CORES="$cores"
run cdec_viterbi_signoff signoff run -j "$cores" signoff/cdec_viterbi.toml --out build/signoff/cdec_viterbi
run cdec_viterbi_scripts make cdec_viterbi-scripts
run cdec_viterbi_scan make scan-shift-cdec_viterbi

# Chip, its repair against sign-off's parasitics (flow/eco), its GDS with
# seal ring and fill, then sign-off
run gemshorn_cdec_final make gemshorn_cdec-final NUM_CORES="$cores"
run gemshorn_cdec_eco make gemshorn_cdec-eco NUM_CORES="$cores"
run gemshorn_cdec_gds make gemshorn_cdec-gds
# The kit's minimum metal area rules on the whole hierarchy, where sign-off's
# extra rule set found markers only in shapes its own layout lacked (R19)
run gemshorn_cdec_min_area make min-area
# The chip's run holds about 18 GB in the sign-off process while its DRC
# decks take up to 10 GB each: at six cores and more it exceeded the 48 GB
# of the build machine (R19), so it gets three at most.
run gemshorn_cdec_signoff signoff run -j "$(( cores < 3 ? cores : 3 ))" signoff/gemshorn_cdec.toml --out build/signoff/gemshorn_cdec
run gemshorn_cdec_scripts make gemshorn_cdec-scripts
run gemshorn_cdec_scan make scan-shift-gemshorn_cdec
run analysis make analysis
run mbist_gate make mbist-gate
run handoff make handoff

# Each of the project's own checks on a bad input, which it must fail
run faults make cdec_viterbi-check-faults gemshorn_cdec-check-faults scan-shift-cdec_viterbi-fault \
  scan-shift-gemshorn_cdec-fault analysis-faults gds-check-faults min-area-faults mbist-gate-fault gate-power-faults handoff-faults

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
