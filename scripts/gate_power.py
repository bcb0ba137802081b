#!/usr/bin/env python3
# ============================================================================
# gate_power.py : gate-level activity, power and IR drop of the chip
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
TOP = "power_activity_tb/bench/dut"
COPIES = {"rtl": ["u_core/u_viterbi_%d" % k for k in range(3)],
          "gate": ["u_core.u_viterbi_%d" % k for k in range(3)]}


def stop(message):
    print("FAIL gate_power: " + message, flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop("no file " + path)
    with open(path) as handle:
        return handle.read()


def run(command, log, cwd=None, env=None, timeout=None):
    """Run a command into a log file; the exit code, or None on a time-out."""
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


# ----------------------------------------------------------------------------
# Sources of the bench at one revision
# ----------------------------------------------------------------------------

# The final netlist decodes the convention of the revision that built it,
# so the RTL, bench and case files are taken from that revision.
def snapshot(revision, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "rtl", "tb", "tests", "design.json"],
                             capture_output=True)
    if archive.returncode != 0:
        stop("git archive %s: %s" % (revision, archive.stderr.decode().strip()))
    unpacked = subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout)
    if unpacked.returncode != 0:
        stop("cannot unpack the sources of " + revision)


# ----------------------------------------------------------------------------
# Bench lines that must agree between RTL and netlist
# ----------------------------------------------------------------------------

TIMED = re.compile(r"^\[\s*([0-9.]+) ns\] ((?:decode \d+ out|decoder \d+:) .*)$", re.M)


def timed_lines(text):
    return [(float(time_ns), line) for time_ns, line in TIMED.findall(text)]


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

def pad_sources():
    power = tomllib.load(open(os.path.join(ROOT, "signoff", "gemshorn_cdec.toml"), "rb"))["power"]["sources"]
    return " ".join("%s %s %s %s" % (net, layer, x, y) for net, points in power.items() for layer, x, y in points)


def ir_drop(level, folder, prefix_by_run, scopes, share, args, extra):
    run_folder = args.chip_run if level == "gemshorn_cdec" else args.partition_run
    spef = args.chip_spef if level == "gemshorn_cdec" and args.chip_spef else os.path.join(run_folder, "6_final.spef")
    env = dict(os.environ,
               IR_LEVEL=level, IR_OUT=folder, IR_SHARE_PCT=str(share),
               IR_ODB=os.path.join(run_folder, "6_final.odb"), IR_SPEF=spef,
               IR_SDC=os.path.join(run_folder, "6_final.sdc"),
               IR_RUNS=" ".join("%s=%s" % pair for pair in prefix_by_run.items()),
               IR_SCOPES=" ".join(scopes), OMP_NUM_THREADS="1", **extra)
    os.makedirs(folder, exist_ok=True)
    status = run(["openroad", "-no_splash", "-exit", os.path.join(SCRIPTS, "ir_drop.tcl")],
                 os.path.join(folder, "ir_drop.log"), env=env, timeout=args.timeout)
    log = read(os.path.join(folder, "ir_drop.log"))
    drops = {net: float(pct) for net, pct in
             re.findall(r"^(?:PASS|FAIL) ir_drop \S+ (VDD|VSS): ([0-9.]+)%", log, re.M)}
    powers = re.findall(r"^POWER (\S+) (\S+) ([0-9.]+) mW", log, re.M)
    return status, drops, powers, log


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gate-level activity, power and IR drop of the chip.")
    parser.add_argument("--chip-run", required=True, help="folder of the chip's final netlist, database and SPEF")
    parser.add_argument("--partition-run", required=True, help="folder of the partition's final results")
    parser.add_argument("--chip-spef", help="chip SPEF in place of the run folder's 6_final.spef")
    parser.add_argument("--revision", default="HEAD", help="revision of the bench, case files and RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds allowed for each tool run")
    args = parser.parse_args()

    for tool in ("verilator", "openroad", "git"):
        if shutil.which(tool) is None:
            stop("no %s on the path" % tool)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    netlists = [os.path.join(args.chip_run, "6_final.v"), os.path.join(args.partition_run, "6_final.v")]
    inputs = netlists + [os.path.join(folder, "6_final." + kind)
                         for folder in (args.chip_run, args.partition_run) for kind in ("odb", "sdc")]
    inputs += [args.chip_spef or os.path.join(args.chip_run, "6_final.spef"),
               os.path.join(args.partition_run, "6_final.spef")]
    for path in inputs:
        if not os.path.isfile(path):
            stop("no file " + path)

    # Activity of the RTL and of the netlists, same bench and case files
    source = os.path.join(out, "src")
    snapshot(args.revision, source)

    def activity(kind):
        started = time.time()
        command = [os.path.join(SCRIPTS, "power_activity.sh"), os.path.join(out, kind), str(args.threads)]
        if kind == "gate":
            command += [os.path.abspath(path) for path in netlists]
        status = run(command, os.path.join(out, kind + "_activity.log"), cwd=source, timeout=args.timeout)
        return kind, status, time.time() - started

    results = [activity("rtl"), activity("gate")]
    windows = {}
    for kind, status, seconds in results:
        log = read(os.path.join(out, kind + "_activity.log"))
        if status is None:
            stop("%s activity still running after %d s" % (kind, args.timeout))
        if status != 0 or "PASS power_activity" not in log:
            stop("%s activity did not run, see %s" % (kind, os.path.join(out, kind + "_activity.log")))
        windows[kind] = {name: (int(start), int(end)) for name, start, end in
                         re.findall(r"^WINDOW (\w+) (\d+) to (\d+) ns", log, re.M)}
        print("gate_power: %s activity in %.0f s, windows %s" % (kind, seconds, windows[kind]), flush=True)

    # The netlist must decode every frame as the RTL does, cycle for cycle
    for name in ("workload", "lowrate"):
        probes = [read(os.path.join(out, kind, name + "_probe.log")) for kind in ("rtl", "gate")]
        if "BENCH PASS" not in probes[1]:
            stop("%s bench fails on the netlist, see %s" % (name, os.path.join(out, "gate", name + "_probe.log")))
        lines = [timed_lines(text) for text in probes]
        if not lines[0] or lines[0] != lines[1] or windows["rtl"][name] != windows["gate"][name]:
            stop("%s: the netlist's decode times and cycles differ from the RTL's" % name)
        speed = re.search(r"walltime ([0-9.]+) s; speed ([0-9.]+ \S+)", probes[1])
        print("gate_power: %s passes on the netlist, %d decode lines and window as at RTL (probe %s s, %s)"
              % (name, len(lines[1]), speed.group(1) if speed else "?", speed.group(2) if speed else "?"),
              flush=True)

    # Power and IR drop, partition before chip, for each activity
    def level_runs(kind):
        folder = os.path.join(out, "ir_" + kind)
        prefixes = {name: os.path.join(out, kind, name) for name in ("workload", "lowrate")}
        minimum = {"IR_MIN_ANNOTATED_PCT": "95" if kind == "gate" else "0"}
        partition = ir_drop("cdec_viterbi", os.path.join(folder, "cdec_viterbi"), prefixes,
                            ["%s/%s" % (TOP, copy) for copy in COPIES[kind]], 0.5, args, minimum)
        chip = ir_drop("gemshorn_cdec", os.path.join(folder, "gemshorn_cdec"), prefixes, [TOP], 1.5, args,
                       dict(minimum, IR_SOURCES=pad_sources(),
                            IR_COPY_POWER=os.path.join(folder, "cdec_viterbi", "copy_power.txt")))
        return kind, partition, chip

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        levels = {kind: (partition, chip) for kind, partition, chip in pool.map(level_runs, ["rtl", "gate"])}

    # Report
    failed = False
    for kind in ("rtl", "gate"):
        for level, result in zip(("cdec_viterbi", "gemshorn_cdec"), levels[kind]):
            for line in re.findall(r"^(?:PARASITICS|ANNOTATED|POWER) .*$", result[3], re.M):
                print("%-4s %s" % (kind, line))
    for kind in ("rtl", "gate"):
        partition, chip = levels[kind]
        for level, result in zip(("cdec_viterbi", "gemshorn_cdec"), (partition, chip)):
            if result[0] is None:
                stop("%s IR run of %s still running after %d s" % (kind, level, args.timeout))
            if set(result[1]) != {"VDD", "VSS"}:
                print("\n".join(result[3].splitlines()[-20:]))
                stop("%s IR run of %s gave no drop per rail, see %s"
                     % (kind, level, os.path.join(out, "ir_" + kind, level, "ir_drop.log")))
            if re.search(r"^FAIL ir_drop \S+: ", result[3], re.M):
                stop("%s IR run of %s stopped, see %s"
                     % (kind, level, os.path.join(out, "ir_" + kind, level, "ir_drop.log")))
            if result[0] != 0 and kind == "gate":
                failed = True

        # The limit is held to the final netlist's activity; the RTL's is
        # an estimate, reported beside it
        for net in ("VDD", "VSS"):
            total = partition[1][net] + chip[1][net]
            verdict = "PASS" if total <= 2.0 and chip[1][net] <= 1.5 and partition[1][net] <= 0.5 else "FAIL"
            if kind == "gate":
                failed = failed or verdict == "FAIL"
            else:
                verdict = "ESTIMATE"
            print("%s gate_power %s activity %s: chip %.4f%% (share 1.5%%) + partition %.4f%% (share 0.5%%) "
                  "= %.4f%% (limit 2%%)" % (verdict, kind, net, chip[1][net], partition[1][net], total))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
