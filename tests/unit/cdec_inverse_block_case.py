#!/usr/bin/env python3
# ==============================================================================
# cdec_inverse_block_case.py : inverse bit address cases from the reference model
# ==============================================================================
"""Records for tests/unit/cdec_inverse_block_tb.sv, decimal words read in order.

    1 xin_a xin_b xin_sdc hold                 table build, hold 0 waits for tables_ready
    2 part xin mode take gap hold window value*xin
                                               stream of one part, expected Pi^-1(0 .. xin - 1)
    3 hold                                     core reset, then hold cycles before the next record
    4 cycles                                   idle cycles, start and advance low
    0                                          end

Stream modes: 0 every offered value taken, 1 random stalls, 2 takes of one,
3 random takes of one or more. Advance is held at 0 for the first hold cycles
after start. A stream with take below xin is abandoned by the next record after
gap cycles, and a complete one must offer nothing for gap cycles after its last
value. A window above 0 ends the stream that many cycles after its start, so
the next record starts exactly window cycles after it.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cdec_model  # noqa: E402

PART_A = 0
PART_B = 1
PART_SDC = 2

FULL_RATE = 0
RANDOM_STALLS = 1
TAKES_OF_ONE = 2
RANDOM_TAKES = 3

MAX_MSC_LENGTH = 2 * cdec_model.MAX_N_MUX
MAX_SDC_LENGTH = 2 * cdec_model.MAX_N_SDC
PORT_LIMIT = (1 << 13) - 1
TAIL_CYCLES = 16
EMPTY_CYCLES = 300

# ------------------------------------------------------------------------------
# Expected values
# ------------------------------------------------------------------------------


def inverse(xin, t0):
    forward = cdec_model.permutation(xin, t0)
    result = [-1] * xin
    for channel_bit, coded_bit in enumerate(forward):
        if not 0 <= coded_bit < xin or result[coded_bit] >= 0:
            raise ValueError(f"model permutation of length {xin}, t0 {t0} is no permutation")
        result[coded_bit] = channel_bit
    return result


class Records:
    def __init__(self, t0, lanes, fault):
        self.t0 = t0
        self.lanes = lanes
        self.fault = fault
        self.words = []

    def build(self, xin_a, xin_b, xin_sdc, hold=0):
        self.words += [1, xin_a, xin_b, xin_sdc, hold]

    def reset(self, hold):
        self.words += [3, hold]

    def wait(self, cycles):
        self.words += [4, cycles]

    def stream(self, part, xin, mode, take=None, gap=None, hold=0, window=0):
        values = inverse(xin, self.t0)
        take = xin if take is None else take
        if gap is None:
            gap = 0 if window else EMPTY_CYCLES if xin == 0 else TAIL_CYCLES
        if self.fault and xin == self.fault:
            values[xin // 2] = (values[xin // 2] + 1) % xin
            self.fault = 0
        self.words += [2, part, xin, mode, take, gap, hold, window] + values

    def modes(self):
        if self.lanes == 1:
            return [FULL_RATE, RANDOM_STALLS]
        return [FULL_RATE, RANDOM_STALLS, TAKES_OF_ONE, RANDOM_TAKES]

    def every_part(self, lengths, modes):
        for part, xin in zip((PART_A, PART_B, PART_SDC), lengths):
            for mode in modes:
                self.stream(part, xin, mode)
                if xin == 0:
                    break

    def text(self):
        return " ".join(str(word) for word in self.words + [0]) + "\n"


# ------------------------------------------------------------------------------
# Lengths
# ------------------------------------------------------------------------------


def review_lengths():
    """xin 2, 4, 6, 8, s/2 + 2, s - 2 and s for every s from 8 to 8,192."""
    lengths = {2, 4, 6, 8}
    size = 8
    while size <= 8192:
        lengths |= {size // 2 + 2, size - 2, size}
        size *= 2
    return sorted(lengths)


def chip_configurations():
    """N_MUX, N1 and N_SDC of every configuration in the chip bench's case files."""
    configurations = []
    for path in sorted((ROOT / "tests" / "cases").glob("*.hex")):
        words = [int(line, 16) for line in path.read_text().splitlines()
                 if line.strip() and not line.startswith("//")]
        index = 0
        while index < len(words):
            kind = words[index] >> 24
            size = words[index] & 0xFFFFFF
            if kind == 0:
                break
            if kind == 1:
                writes = {word >> 16 & 0xFF: word & 0xFFFF for word in words[index + 1:index + 1 + size]}
                config = cdec_model.Config.from_registers(writes)
                entry = (config.n_mux, config.n1, config.n_sdc)
                if entry not in configurations:
                    configurations.append(entry)
            index += 1 + size
    if not configurations:
        raise SystemExit("no configuration found in tests/cases/*.hex")
    return configurations


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------


def cases(records):
    lengths = review_lengths()
    msc = [xin for xin in lengths if xin <= MAX_MSC_LENGTH]
    sdc = [xin for xin in lengths if xin <= MAX_SDC_LENGTH] + [MAX_SDC_LENGTH]
    beyond = [xin for xin in lengths if MAX_MSC_LENGTH < xin <= PORT_LIMIT]
    unreachable = [xin for xin in lengths if xin > PORT_LIMIT]
    print(f"t0 {records.t0}: lengths {', '.join(map(str, lengths))}", file=sys.stderr)
    print(f"t0 {records.t0}: {', '.join(map(str, beyond))} run on part B alone (above 2 N_MUX = "
          f"{MAX_MSC_LENGTH})", file=sys.stderr)
    print(f"t0 {records.t0}: {', '.join(map(str, unreachable))} not run (above the 13-bit length ports)",
          file=sys.stderr)
    print(f"t0 {records.t0}: SDC lengths {', '.join(map(str, sdc))} (at most 2 N_SDC = {MAX_SDC_LENGTH})",
          file=sys.stderr)

    # Reset at power-up, then nothing is ready without a build
    records.reset(200)

    # Short lengths beside the longest, so every length is run on part A and
    # on part B, and the SDC lengths in turn
    for index, xin_a in enumerate(msc):
        xin_b = msc[len(msc) - 1 - index]
        xin_sdc = sdc[index % len(sdc)]
        records.build(xin_a, xin_b, xin_sdc)
        records.every_part((xin_a, xin_b, xin_sdc), records.modes())
    for xin_b in beyond:
        records.build(0, xin_b, 0)
        records.every_part((0, xin_b, 0), records.modes())

    # Chip bench configurations, each also with part A and part B empty
    for n_mux, n1, n_sdc in chip_configurations():
        for first in sorted({n1, 0, n_mux}):
            parts = (2 * first, 2 * (n_mux - first), 2 * n_sdc)
            records.build(*parts)
            records.every_part(parts, [FULL_RATE, RANDOM_STALLS])

    # Largest tables: part A just above 4,096, part B just below
    largest = (4098, MAX_MSC_LENGTH - 4098, MAX_SDC_LENGTH)
    records.build(*largest)
    records.every_part(largest, [FULL_RATE])

    # A new start abandons a part: after some values, before the first
    # value, in the cycle after a take, and across parts
    records.stream(PART_B, largest[1], FULL_RATE, take=1001, gap=0)
    records.stream(PART_B, largest[1], RANDOM_STALLS, take=77, gap=9)
    records.stream(PART_A, largest[0], FULL_RATE, take=0, gap=0)
    records.stream(PART_A, largest[0], FULL_RATE, take=0, gap=3)
    records.stream(PART_SDC, largest[2], FULL_RATE, take=1, gap=0)
    records.stream(PART_A, largest[0], RANDOM_STALLS, take=2500, gap=40)
    records.stream(PART_B, largest[1], records.modes()[-1])
    records.stream(PART_SDC, largest[2], FULL_RATE, take=700, gap=0)
    records.stream(PART_SDC, largest[2], FULL_RATE)

    # Two starts 1 to 16 cycles apart, the second checked from its first
    # value. Part A of 4 takes the identity, and an empty part A offers
    # nothing.
    modes = records.modes()
    close = [
        (largest, [(PART_A, PART_B), (PART_B, PART_A), (PART_A, PART_A), (PART_B, PART_SDC),
                   (PART_SDC, PART_A), (PART_SDC, PART_SDC)]),
        ((4, MAX_MSC_LENGTH - 4, 6), [(PART_A, PART_B), (PART_B, PART_A), (PART_A, PART_A), (PART_SDC, PART_A),
                                (PART_A, PART_SDC), (PART_SDC, PART_SDC)]),
        ((0, MAX_MSC_LENGTH, 2), [(PART_A, PART_B), (PART_B, PART_A), (PART_SDC, PART_B)]),
    ]
    for lengths, pairs in close:
        records.build(*lengths)
        for distance in range(1, 17):
            for index, (first, second) in enumerate(pairs):
                records.stream(first, lengths[first], modes[(distance + index) % len(modes)], window=distance)
                records.stream(second, lengths[second], modes[(distance + 2 * index) % len(modes)])

    # Starts in the first three cycles of tables_ready, the first also
    # followed by a second start in the next cycle
    for wait in (0, 1, 2):
        records.build(*largest)
        records.wait(wait)
        records.stream(PART_A, largest[PART_A], FULL_RATE)
    records.build(*largest)
    records.stream(PART_SDC, largest[PART_SDC], FULL_RATE, window=1)
    records.stream(PART_B, largest[PART_B], FULL_RATE)

    # Advance held at 0, then every offered value taken
    for index, hold in enumerate((1, 2, 4, 8, 10, 11, 12, 13, 16, 30, 100)):
        part = (PART_A, PART_B, PART_SDC)[index % 3]
        records.stream(part, largest[part], FULL_RATE, hold=hold)
    records.build(4, MAX_MSC_LENGTH - 4, 6)
    for hold in (1, 8, 40):
        records.stream(PART_A, 4, FULL_RATE, hold=hold)
        records.stream(PART_SDC, 6, FULL_RATE, hold=hold)
    records.build(*largest)

    # Reset in mid-part, then a build in the first cycle after it
    records.stream(PART_A, largest[0], FULL_RATE, take=300, gap=0)
    records.reset(0)
    records.build(2 * 1001, 2 * (3840 - 1001), 2 * 622)
    records.every_part((2 * 1001, 2 * (3840 - 1001), 2 * 622), [FULL_RATE])

    # Reset during a build, and a build restarted by a new build_start
    records.build(*largest, hold=700)
    records.reset(20)
    records.build(520, 0, 160)
    records.every_part((520, 0, 160), [FULL_RATE])
    records.build(*largest, hold=900)
    records.build(130, 2 * 3840 - 130, 128)
    records.every_part((130, 2 * 3840 - 130, 128), [FULL_RATE])


def main():
    parser = argparse.ArgumentParser(description="inverse bit address records from the reference model")
    parser.add_argument("--t0", type=int, required=True, choices=(13, 21))
    parser.add_argument("--lanes", type=int, required=True, choices=(1, 2))
    parser.add_argument("--fault", type=int, nargs="?", const=4098, default=0, metavar="XIN",
                        help="change one expected value in the first stream of length XIN (4,098)")
    arguments = parser.parse_args()

    records = Records(arguments.t0, arguments.lanes, arguments.fault)
    cases(records)
    if records.fault:
        raise SystemExit(f"--fault {arguments.fault}: no stream of that length")
    sys.stdout.write(records.text())


if __name__ == "__main__":
    main()
