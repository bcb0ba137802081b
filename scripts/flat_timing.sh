#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of every mode at both corners
# ============================================================================
#
# scripts/flat_timing.sh CONFIG OUT_DIR [SESSIONS]
#
# CONFIG is the level's sign-off configuration, whose [[mode]] tables give
# the modes and their constraints. FLAT_TOP, FLAT_NETLISTS, FLAT_SPEFS and
# FLAT_PROPAGATED are passed on to scripts/flat_timing.tcl.

set -uo pipefail

config=$1
out=$2
sessions=${3:-3}
mkdir -p "$out"

modes=$(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    print(mode["name"], ",".join(mode["sdc"]))' "$config") || {
    echo "FAIL flat_timing: cannot read the modes of $config"
    exit 1
}
[ -n "$modes" ] || { echo "FAIL flat_timing: $config has no modes"; exit 1; }

# Wire capacitance factors of the corners, as the flow's settings give them
factors=$(sed -n 's/^export WIRE_CAP_SCALE *= *//p' flow/common/settings.mk)
scale_of() {
    python3 -c 'import sys; words = sys.argv[1].split(); print(dict(zip(words[::2], words[1::2]))[sys.argv[2]])' \
        "$factors" "$1" || { echo "FAIL flat_timing: no wire capacitance factor for the corner $1"; exit 1; }
}
slow_scale=$(scale_of slow) || exit 1
fast_scale=$(scale_of fast) || exit 1

# One session for each mode and corner
while read -r mode sdcs; do
    for corner in slow fast; do
        while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do wait -n; done
        folder=$out/${mode}_$corner
        mkdir -p "$folder"
        scale=$slow_scale
        [ "$corner" = fast ] && scale=$fast_scale
        SIGNOFF_MODE=$mode FLAT_CAP_SCALE=$scale FLAT_MODE=$mode FLAT_SDCS=$sdcs FLAT_CORNER=$corner FLAT_OUT=$folder \
            sta -no_splash -exit scripts/flat_timing.tcl > "$folder/sta.log" 2>&1 &
    done
done <<< "$modes"
wait

# Verdicts
failed=0
while read -r mode sdcs; do
    for corner in slow fast; do
        log=$out/${mode}_$corner/sta.log
        grep -E "^(PASS|FAIL|NOTE) flat_timing" "$log"
        if grep -q "^FAIL" "$log"; then
            failed=1
        elif [ "$(grep -cE '^PASS flat_timing .* (setup|hold):' "$log")" -ne 2 ]; then
            echo "FAIL flat_timing $mode $corner: no slack reported, see $log"
            failed=1
        fi
    done
done <<< "$modes"
exit $failed
