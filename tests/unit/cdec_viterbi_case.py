#!/usr/bin/env python3
# ==============================================================================
# cdec_viterbi_case.py : decoder cases from the reference model
# ==============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE_FILE = ROOT / "tests" / "cases" / "viterbi_cases.txt"

sys.path.insert(0, str(ROOT / "model"))

import cdec_model  # noqa: E402

TAIL_1_2 = 0x333333


def level(steps_a, rate_a, steps_b, rate_b, tail=TAIL_1_2):
    period_a, mask_a = cdec_model.PUNCTURING[rate_a]
    period_b, mask_b = cdec_model.PUNCTURING[rate_b]
    return cdec_model.LevelConfig(steps_a=steps_a, steps_b=steps_b, period_a=period_a, period_b=period_b,
                                  mask_a=mask_a, mask_b=mask_b, tail=tail)


def gaussian(generator, coded, amplitude, sigma):
    return [max(-7, min(7, round(amplitude * (1 - 2 * bit) + generator.gauss(0, sigma)))) for bit in coded]


# Weak soft bits, a third of them erased, so that many compares tie
def weak(generator, coded):
    softs = []
    for bit in coded:
        value = generator.choice((0, 0, 1, 1, 2, -1))
        softs.append(value if bit == 0 else -value)
    return softs


def errors(first, second):
    return sum(a != b for a, b in zip(first, second))


def decode_from(softs, config, metric_start):
    saved = cdec_model.METRIC_START
    cdec_model.METRIC_START = metric_start
    try:
        return cdec_model.viterbi(softs, config)
    finally:
        cdec_model.METRIC_START = saved


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def noisy_cases(generator):
    cases = [
        ("rates_2/3_and_3/4", level(600, "2/3", 900, "3/4"), lambda c: gaussian(generator, c, 4, 2.3)),
        ("rates_4/5_and_8/9", level(300, "4/5", 1400, "8/9"), lambda c: gaussian(generator, c, 5, 2.2)),
        ("rate_8/9", level(0, "8/9", 1900, "8/9"), lambda c: gaussian(generator, c, 4, 1.9)),
        ("rates_1/2_and_8/9", level(450, "1/2", 1250, "8/9"), lambda c: gaussian(generator, c, 4, 2.2)),
        ("weak_and_erased", level(0, "1/2", 700, "1/3", 0xFFFFFF), lambda c: weak(generator, c)),
    ]
    for name, config, channel in cases:
        info = [generator.getrandbits(1) for _ in range(config.steps)]
        coded = cdec_model.encode_level(info, config)
        softs = channel(coded)
        yield name, config, coded, softs, cdec_model.viterbi(softs, config), info


# The last step T - 1 = information steps + 5 falls at each place of a block,
# so that the final traceback starts from every kind of origin
def length_cases(generator):
    for steps in (1, 20, 58, 59, 64, 122, 123, 128, 186, 187, 250, 251, 314, 315, 379):
        config = level(steps // 3, "2/3", steps - steps // 3, "8/9")
        info = [generator.getrandbits(1) for _ in range(config.steps)]
        coded = cdec_model.encode_level(info, config)
        softs = gaussian(generator, coded, 5, 2.4)
        yield f"{steps}_steps", config, coded, softs, cdec_model.viterbi(softs, config), info


# The stream starts as if the encoder had started in another state, so the
# decoded bits depend on the start metrics: other states start 128 above
# state 0, and a start of 64 decodes differently
def start_metric_case(generator):
    config = level(0, "1/2", 200, "1/2")
    longer = level(0, "1/2", 206, "1/2")
    for _ in range(200):
        start = [generator.getrandbits(1) for _ in range(6)]
        info = [generator.getrandbits(1) for _ in range(config.steps)]
        amplitude = generator.choice((5, 6, 7))
        coded = cdec_model.encode_level(start + info, longer)[12:]
        softs = [amplitude * (1 - 2 * bit) for bit in coded]
        decoded = decode_from(softs, config, 128)
        if errors(decoded, decode_from(softs, config, 64)) >= 3:
            yield "start_state_far_from_0", config, coded, softs, decoded, info
            return
    raise SystemExit("no frame separates start metrics 128 and 64")


# A noiseless frame at 8/9 that 60 steps of convergence from state 0 would
# decode with errors, and the chip's rule decodes exactly
def noiseless_case(generator):
    config = level(0, "8/9", 2000, "8/9")
    for _ in range(100):
        info = [generator.getrandbits(1) for _ in range(config.steps)]
        coded = cdec_model.encode_level(info, config)
        softs = [7 - 14 * bit for bit in coded]
        decoded = cdec_model.viterbi(softs, config)
        earlier = cdec_model.viterbi(softs, config, cdec_model.EARLIER_CONVERGENCE_STEPS)
        if decoded == info and errors(earlier, info) > 0:
            yield "noiseless_8/9", config, coded, softs, decoded, info
            return
    raise SystemExit("no noiseless frame at 8/9 that the earlier rule decodes with errors")


# The sustained workload's level 2: 64-QAM with N_MUX = 3,840 at rate 8/9
def workload_case():
    generator = random.Random(21)
    config = cdec_model.Config.build().msc_levels[2]
    info = [generator.getrandbits(1) for _ in range(config.steps)]
    coded = cdec_model.encode_level(info, config)
    softs = gaussian(generator, coded, 4, 1.9)
    yield "level_2_at_8/9", config, coded, softs, cdec_model.viterbi(softs, config), info


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def case_text(report):
    generator = random.Random(20)
    groups = [("noise", noisy_cases(generator)), ("lengths", length_cases(generator)),
              ("noise", start_metric_case(generator)), ("noise", noiseless_case(generator)),
              ("workload", workload_case())]
    cases = [(group, *case) for group, found in groups for case in found]

    lines = ["# generated by tests/unit/cdec_viterbi_case.py from model/cdec_model.py, do not edit",
             str(len(cases))]
    for group, name, config, coded, softs, decoded, info in cases:
        raw_errors = sum((soft < 0) != bool(bit) for soft, bit in zip(softs, coded))
        if report:
            print(f"# {group} {name}: {len(softs)} soft bits, {raw_errors} raw errors, "
                  f"{errors(decoded, info)} decoded errors", file=sys.stderr)

        lines.append(f"{group} {name}")
        lines.append(f"{config.steps_a} {config.steps_b} {config.period_a} {config.period_b} "
                     f"{config.mask_a:08x} {config.mask_b:08x} {config.tail:06x}")
        lines.append(str(len(softs)))
        lines.append(" ".join(str(soft) for soft in softs))
        lines.append(str(len(decoded)))
        lines.append(" ".join(str(bit) for bit in decoded))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the decoder testbench's cases")
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    arguments = parser.parse_args()

    text = case_text(not arguments.check)
    if arguments.check:
        if CASE_FILE.read_text() != text:
            print(f"{CASE_FILE} differs from its generator", file=sys.stderr)
            sys.exit(1)
        print(f"{CASE_FILE} matches its generator")
    else:
        CASE_FILE.write_text(text)


if __name__ == "__main__":
    main()
