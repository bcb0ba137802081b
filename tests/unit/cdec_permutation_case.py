#!/usr/bin/env python3
# ==============================================================================
# cdec_permutation_case.py : cell permutation cases from the reference model
# ==============================================================================
"""Records for tests/unit/cdec_permutation_tb.sv, one a line, decimal words.

    mode xin value*xin      expected Pi(0 .. xin - 1) of t0 5
    -1                      end

Modes: 0 taken at the cell writer's fastest rate (one value every fourth
cycle), 1 taken at random, 2 abandoned by a start of the next record after
a few values.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import cdec_model  # noqa: E402

WRITER_RATE = 0
RANDOM_TAKES = 1
ABANDONED = 2

RANDOM_LENGTHS = (1, 2, 3, 4, 5, 7, 8, 9, 17, 33, 100, 257, 1025, 1408, 2049, 2064, 2135, 3000, 3840)


def records(lengths):
    for xin in lengths:
        yield WRITER_RATE, xin
    for xin in RANDOM_LENGTHS:
        yield RANDOM_TAKES, xin
    yield ABANDONED, 2049
    yield WRITER_RATE, 3840
    yield ABANDONED, 7
    yield WRITER_RATE, 2135


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=1,
                        help="every step-th N_MUX from 0 and the largest, for a short run")
    parser.add_argument("--fault", type=int, nargs="?", const=2135, default=None, metavar="XIN",
                        help="change the last expected value of the first record of that length")
    arguments = parser.parse_args()

    lengths = list(range(0, cdec_model.MAX_N_MUX + 1, arguments.step))
    if lengths[-1] != cdec_model.MAX_N_MUX:
        lengths.append(cdec_model.MAX_N_MUX)

    fault = arguments.fault
    lines = []
    for mode, xin in records(lengths):
        values = cdec_model.permutation(xin, cdec_model.CELL_T0)
        if fault is not None and xin == fault and xin > 0:
            values = values[:-1] + [values[-1] ^ 1]
            fault = None
        lines.append(" ".join(str(word) for word in [mode, xin] + values))
    if fault is not None:
        raise SystemExit(f"--fault {arguments.fault}: no record of that length")
    lines.append("-1")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
