#!/usr/bin/env bash
# ============================================================================
# power_activity.sh : bench activity of the workload and low-rate runs
# ============================================================================
#
# scripts/power_activity.sh OUT_DIR [THREADS [CHIP_NETLIST PARTITION_NETLIST]]
#
# Writes OUT_DIR/RUN.saif and OUT_DIR/RUN.INSTANCE.txt for the runs workload
# and lowrate, for the chip (dut) and each decoder copy. The bench, RTL and
# case files are those below the working folder, which may be a copy of
# another revision. With netlists the bench runs on them in place of the RTL.

set -euo pipefail

out=$(realpath -m "$1")
threads=${2:-3}
chip_netlist=${3:-}
partition_netlist=${4:-}
root=$(pwd)
scripts=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
copy_scope=power_activity_tb/bench/dut/u_core/u_viterbi_
mkdir -p "$out"

fail() {
    echo "FAIL power_activity: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Bench with a SAIF dump
# ----------------------------------------------------------------------------

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
sources=("${sources[@]/#/$root/}")

# Netlist run: the bench alone, the flat chip with the decoder partition in
# each copy, and flop models that Verilator can clock. Verilator keeps the
# escaped instance name, so a copy's scope is one name with a dot. Most
# netlist nets are named _NNNNN_, which Verilator traces only when asked.
trace_options=()
if [[ -n $chip_netlist ]]; then
    for path in "$chip_netlist" "$partition_netlist"; do
        [[ -f $path ]] || fail "no netlist $path"
    done
    mapfile -t sources < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
    sources=("${sources[@]/#/$root/}" "$chip_netlist" "$partition_netlist" "$scripts/../tests/models/sg13g2_sdfrbpq.v")
    copy_scope=power_activity_tb/bench/dut/u_core.u_viterbi_
    trace_options=(--trace-underscore)
fi

verilator --binary --timing --trace-saif "${trace_options[@]}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$threads" \
    --top-module power_activity_tb -Mdir "$out/obj" -o activity_bench \
    "${sources[@]}" "$root/tests/power_activity_tb.sv" \
    "$root/tests/models/sg13g2_slgcp_1.v" "$root/tests/models/sg13g2_io_pads.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"
bench=$out/obj/activity_bench

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Workload: the bench's own busy window, from its first decode to its last.
"$bench" +test=workload +dump_from_ns=1e12 > "$out/workload_probe.log" 2>&1
grep -q "^BENCH PASS" "$out/workload_probe.log" || fail "workload run, see $out/workload_probe.log"
workload_from=$(awk '/^FIGURE busy_from_ns/ {print $3}' "$out/workload_probe.log")
workload_to=$(awk '/^FIGURE busy_to_ns/ {print $3}' "$out/workload_probe.log")

# Low rate: its last decode (64-QAM at rates 1/4, 1/2 and 3/4, all three
# decoders), over the slowest decoder's busy cycles before its last byte.
"$bench" +test=lowrate +dump_from_ns=1e12 > "$out/lowrate_probe.log" 2>&1
grep -q "^BENCH PASS" "$out/lowrate_probe.log" || fail "lowrate run, see $out/lowrate_probe.log"
read -r lowrate_from lowrate_to < <(awk '
    /decode [0-9]+ out:/ { gsub(/\[|\]/, ""); last_out = $1; busy = 0 }
    /busy cycles for/    { for (i = 1; i <= NF; i++) if ($i == "busy" && $(i - 1) > busy) busy = $(i - 1) }
    END { printf "%d %d\n", last_out - busy * 10, last_out }' "$out/lowrate_probe.log")

for value in "$workload_from" "$workload_to" "$lowrate_from" "$lowrate_to"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "no dump window from the bench's lines"
done
echo "WINDOW workload $workload_from to $workload_to ns"
echo "WINDOW lowrate $lowrate_from to $lowrate_to ns"

# ----------------------------------------------------------------------------
# Dumps and net lists
# ----------------------------------------------------------------------------

for run in workload lowrate; do
    from=${run}_from
    to=${run}_to
    "$bench" +test=$run +dump_file="$out/$run.saif" +dump_from_ns=${!from} +dump_to_ns=${!to} \
        > "$out/$run.log" 2>&1
    grep -q "^DUMP to" "$out/$run.log" || fail "$run dump, see $out/$run.log"
    python3 "$scripts/saif_activity.py" "$out/$run.saif" "$out/$run.dut.txt" \
        power_activity_tb/bench/dut ${!from} ${!to}
    for copy in 0 1 2; do
        python3 "$scripts/saif_activity.py" "$out/$run.saif" "$out/$run.u_viterbi_$copy.txt" \
            $copy_scope$copy ${!from} ${!to}
    done
done
echo "PASS power_activity: workload and lowrate dumps in $out"
