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
kept=0
ran=0

# SIGNOFF_RESUME=1 continues an earlier run in the same build folder, for a
# chain longer than one working session: a step that passed there is kept
# (its log stays) as long as no step before it ran again, since each step
# may read what the ones before it wrote; the flow's make targets resume
# from their last saved stage, and no build folder is removed. A step is
# kept if it passed at this commit, or before the repair at an earlier one
# whose changes up to this one it does not read (unread_since). A run can
# resume only on an unchanged tree; each step that
# passes writes that commit to build/checks/signoff_NAME.pass, and each
# step's start and end go to build/checks/signoff_steps.txt.
commit=$(git rev-parse HEAD 2>/dev/null) || commit=
if [ -z "$commit" ] || [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit=
fi
resume=${SIGNOFF_RESUME:-0}
if [ "$resume" = 1 ] && [ -z "$commit" ]; then
  echo "FAIL resume: the tree is not an unchanged checkout of a commit" >&2
  exit 1
fi
steps=$logs/signoff_steps.txt
if [ "$resume" = 1 ]; then
  echo "resume $(date -u +%FT%TZ) commit $commit" >> "$steps"
else
  rm -f "$logs"/signoff_*.pass
  echo "start $(date -u +%FT%TZ) commit ${commit:-none (changed tree)}" > "$steps"
fi

# A step that passed at an earlier commit is kept too, if it comes before
# the repair and nothing it reads changed since: the commits between touch
# only the documents (README.md, doc/, runs/), the repair's scripts
# (flow/eco/, which the stages before it do not read), the chip's bench
# (its testbench, case files and their generator, and the bench entry of
# design.json, of which the chip's flow reads only the file list), the
# four-state reset check (scripts/reset_xcheck.py, read only by the own
# checks' lane), pending rows of the chip (signoff/pending lines that do
# not name cdec_viterbi) and this script outside the commands of those
# steps.
step_commands() {
  git show "$1:scripts/run_signoff.sh" | sed -n '/^chip_final()/,/^}/p; /^run cdec_viterbi_/p; /^run gemshorn_cdec_final /p'
}
before_repair="cdec_viterbi_views cdec_viterbi_signoff cdec_viterbi_scripts cdec_viterbi_scan gemshorn_cdec_final"
same_but_bench() {
  python3 - "$1" "$commit" <<'END'
import json, subprocess, sys
def design(revision):
    text = subprocess.run(["git", "show", f"{revision}:design.json"], capture_output=True, check=True).stdout
    fields = json.loads(text)
    fields.pop("bench")
    return fields
sys.exit(0 if design(sys.argv[1]) == design(sys.argv[2]) else 1)
END
}
unread_since() {
  local name=$1 then=$2 file
  case " $before_repair " in *" $name "*) ;; *) return 1 ;; esac
  git merge-base --is-ancestor "$then" "$commit" 2>/dev/null || return 1
  for file in $(git diff --name-only "$then" "$commit") ; do
    case $file in
      README.md|doc/*|runs/*|flow/eco/*) ;;
      tb/gemshorn_cdec_tb.sv|tests/gen_cases.py|tests/cases/*.hex|scripts/reset_xcheck.py) ;;
      design.json) same_but_bench "$then" || return 1 ;;
      signoff/pending)
        git diff "$then" "$commit" -- signoff/pending | grep -E '^[-+]' | grep -vE '^(---|[+]{3}) ' \
          | grep -q cdec_viterbi && return 1 ;;
      scripts/run_signoff.sh)
        [ "$(step_commands "$then")" = "$(step_commands "$commit")" ] || return 1 ;;
      *) return 1 ;;
    esac
  done
  return 0
}

run() {
  local name=$1
  shift
  local start=$SECONDS
  local then=
  [ -f "$logs/signoff_$name.pass" ] && then=$(cat "$logs/signoff_$name.pass")
  if [ "$resume" = 1 ] && [ "$ran" = 0 ] && [ -n "$then" ] \
     && { [ "$then" = "$commit" ] || unread_since "$name" "$then"; }; then
    kept=$((kept + 1))
    passed=$((passed + 1))
    if [ "$then" = "$commit" ]; then
      echo "PASS $name (kept from an earlier part of this run, commit $commit)"
    else
      echo "keep $name $then" >> "$steps"
      echo "PASS $name (kept from commit $then: nothing it reads changed since)"
    fi
    return
  fi
  ran=1
  rm -f "$logs/signoff_$name.pass"
  echo "begin $name $(date -u +%FT%TZ)" >> "$steps"
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    passed=$((passed + 1))
    [ -n "$commit" ] && echo "$commit" > "$logs/signoff_$name.pass"
    echo "pass $name $(date -u +%FT%TZ) $((SECONDS - start)) s" >> "$steps"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "fail $name $(date -u +%FT%TZ) $((SECONDS - start)) s" >> "$steps"
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/signoff_$name.log"
    tail -n 5 "$logs/signoff_$name.log" | sed 's/^/    /'
  fi
}

[ "$resume" = 1 ] || rm -rf build/cdec_viterbi build/gemshorn_cdec build/gemshorn_cdec_eco build/gemshorn_cdec_eco2

# The chip to its final stage. The route stage (detailed routing, then the
# post-route hook's routing ECO and antenna rounds) takes about six hours,
# and the flow writes its result only at the end; a resumed run whose route
# stage was cut starts the hook again from the database that detailed
# routing left, or from the routing ECO's, where they are newer than the
# global route (make gemshorn_cdec-post-route, as in R19).
chip_final() {
  local run=build/gemshorn_cdec
  if [ "$resume" = 1 ] && [ ! -f $run/5_2_route.odb ] && [ $run/5_2_route_drt.odb -nt $run/5_1_grt.odb ]; then
    if [ $run/5_2_route_eco.odb -nt $run/5_2_route_drt.odb ]; then
      echo "resume: post-route hook from 5_2_route_eco.odb (antenna rounds)"
      make gemshorn_cdec-post-route ROUTE_ECO_DONE=1 NUM_CORES="$cores" || return 1
    else
      echo "resume: post-route hook from 5_2_route_drt.odb"
      make gemshorn_cdec-post-route NUM_CORES="$cores" || return 1
    fi
  fi
  make gemshorn_cdec-final NUM_CORES="$cores"
}

# Decoder partition, with the views that the chip reads
run cdec_viterbi_views make cdec_viterbi-views NUM_CORES="$cores"
run cdec_viterbi_signoff signoff run -j "$cores" signoff/cdec_viterbi.toml --out build/signoff/cdec_viterbi
run cdec_viterbi_scripts make cdec_viterbi-scripts
run cdec_viterbi_scan make scan-shift-cdec_viterbi

# Chip, its repair against sign-off's parasitics (flow/eco), its GDS with
# seal ring and fill, then sign-off
run gemshorn_cdec_final chip_final
run gemshorn_cdec_eco1 make gemshorn_cdec-eco-pass1 NUM_CORES="$cores"
run gemshorn_cdec_eco2 make gemshorn_cdec-eco-pass2 NUM_CORES="$cores"

# From here two lanes run side by side, since neither reads what the other
# writes: the own checks of the final database and netlist (lane B, in the
# background) beside the GDS, sign-off and the hand-off that copies
# sign-off's parasitics (lane A). Run one after the other they took about
# seven hours in R19. Lane B holds a few GB at most against sign-off's
# 31 GB peak (R19); it is the first the kernel stops if the machine's
# 48 GB run out, so that a memory shortage costs an own check, which can
# run again, and not the sign-off run.
lane_b() {
  echo 500 > /proc/self/oom_score_adj 2>/dev/null || true
  passed=0
  failed=0
  kept=0
  run gemshorn_cdec_scripts make gemshorn_cdec-scripts
  run gemshorn_cdec_scan make scan-shift-gemshorn_cdec
  run analysis make analysis
  run mbist_gate make mbist-gate
  # Each of the project's own checks of this lane on a bad input, which it
  # must fail
  run faults make cdec_viterbi-check-faults gemshorn_cdec-check-faults scan-shift-cdec_viterbi-fault \
    scan-shift-gemshorn_cdec-fault analysis-faults mbist-gate-fault gate-power-faults
  echo "$passed $failed $kept" > "$logs/signoff_lane_b.counts"
}
rm -f "$logs/signoff_lane_b.counts"
lane_b &
lane_b_pid=$!

run gemshorn_cdec_gds make gemshorn_cdec-gds
# The kit's minimum metal area rules on the whole hierarchy, where sign-off's
# extra rule set found markers only in shapes its own layout lacked (R19)
run gemshorn_cdec_min_area make min-area
# The chip's run holds about 18 GB in the sign-off process while its DRC
# decks take up to 10 GB each: at six cores and more it exceeded the 48 GB
# of the build machine (R19), so it gets three at most.
run gemshorn_cdec_signoff signoff run -j "$(( cores < 3 ? cores : 3 ))" signoff/gemshorn_cdec.toml --out build/signoff/gemshorn_cdec
run handoff make handoff
# The checks of this lane on a bad input
run faults_gds make gds-check-faults min-area-faults handoff-faults

# A lane that ends without its counts (stopped, or killed for memory) is a
# failure, never a silent pass.
wait "$lane_b_pid"
if read -r lane_passed lane_failed lane_kept < "$logs/signoff_lane_b.counts" 2>/dev/null; then
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  kept=$((kept + lane_kept))
else
  failed=$((failed + 1))
  echo "FAIL lane B: it ended without its counts, see build/checks/signoff_steps.txt"
fi

echo "${passed} passed (${kept} of them kept from an earlier part), ${failed} failed"
[ "$failed" -eq 0 ]
