#!/usr/bin/env python3
# ==============================================================================
# cdec_level_reader_case.py : level reader cases from the reference model
# ==============================================================================
"""Decimal words for tests/unit/cdec_level_reader_tb.sv, read in order.

    writer_permille writer_base region_base cells cell*cells
    rounds, then for each round:
        xin_a xin_b xin_sdc                 table lengths, built when they change
        sdc modulation                      stream of the decode
        for readers 0, 1 and 2:
            0                               reader idle in this round
            1 t0 bits_a bits_b level demand random_ready stop_after softs soft*softs

t0 is the bit interleaver of the level (13, 21, or 0 for none), and it also
selects the inverse address block that serves the reader. stop_after is the
number of soft bits before rd_stop, -1 for the whole decode, or minus the
cycles from rd_start to rd_stop.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import cdec_model  # noqa: E402

# Bank address of word 0 of each region
FRAME_BASE = [160 * region for region in range(6)]
SDC_BASE = 960

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------


class Round:
    def __init__(self, cells, sdc, modulation, n_mux=0, n1=0, n_sdc=0):
        self.cells = cells
        self.sdc = sdc
        self.modulation = cdec_model.MODULATIONS[modulation]
        if sdc:
            self.cfg = cdec_model.Config(sdc_qam16=self.modulation == cdec_model.QAM16, n_sdc=n_sdc)
            self.parts = (0, 2 * n_sdc)
        else:
            self.cfg = cdec_model.Config(msc_qam64=self.modulation == cdec_model.QAM64,
                                         n_mux=max(n_mux, 1), n1=n1)
            self.parts = (2 * n1, 2 * (n_mux - n1))
        self.n_mux = n_mux
        self.n1 = n1
        self.n_sdc = n_sdc
        self.readers = [[0], [0], [0]]

    def tables(self, n_mux, n1, n_sdc):
        """Lengths of the configuration, for the part that this round does not use."""
        if self.sdc:
            return [2 * n1, 2 * (n_mux - n1), 2 * self.n_sdc]
        return [2 * self.n1, 2 * (self.n_mux - self.n1), 2 * n_sdc]

    def level(self, level, demand, random_ready=0, stop_after=-1):
        t0 = cdec_model.BIT_INTERLEAVER_T0[(self.sdc, self.modulation)][level]
        if self.parts == (0, 0):
            softs = []
        elif self.sdc:
            softs = cdec_model.read_level(self.cfg, self.cells[:self.n_sdc], level, sdc=True)
        else:
            softs = cdec_model.read_level(self.cfg, self.cells[:self.n_mux], level)
        self.readers[level] = [1, 0 if t0 is None else t0, self.parts[0], self.parts[1], level,
                               demand, random_ready, stop_after, len(softs)] + softs
        return self


# Demand is the decoder's intake in soft bits per thousand cycles at one
# trellis step every two cycles: 1,000 / (2 R).
def demand(rate):
    numerator, denominator = (int(part) for part in rate.split("/"))
    return round(1000 * denominator / (2 * numerator))


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------


def case(name, generator):
    cells = [cdec_model.make_cell(generator.randrange(-32, 32), generator.randrange(-32, 32),
                                  generator.randrange(16)) for _ in range(cdec_model.MAX_N_MUX)]
    writer = (250, FRAME_BASE[5])
    # N_MUX, N1 and N_SDC of the configuration, for the tables of the stream
    # that a case does not decode
    configuration = (3840, 1440, 622)

    if name == "sdc_qpsk":
        base = SDC_BASE
        rounds = [Round(cells, True, "qpsk", n_sdc=704).level(0, demand("1/4"))]
    elif name == "sdc_qpsk_half":
        base = SDC_BASE
        rounds = [Round(cells, True, "qpsk", n_sdc=704).level(0, demand("1/2"))]
    elif name == "sdc_qpsk_short":
        # 2 N_SDC = 260 keeps barely half of the raw permutation values
        base = SDC_BASE
        rounds = [Round(cells, True, "qpsk", n_sdc=130).level(0, demand("1/4"))]
    elif name == "sdc_16qam":
        base = SDC_BASE
        rounds = [Round(cells, True, "16qam", n_sdc=622).level(0, demand("1/3")).level(1, demand("2/3"))]
    elif name == "msc64_low":
        # part B starts in the middle of a word
        base = FRAME_BASE[3]
        rounds = [Round(cells, False, "64qam", 3840, 1001)
                  .level(0, demand("1/4")).level(1, demand("1/2")).level(2, demand("3/4"))]
    elif name == "msc64_workload":
        base = FRAME_BASE[0]
        rounds = [Round(cells, False, "64qam", 3840, 1440)
                  .level(0, demand("2/3")).level(1, demand("4/5")).level(2, demand("8/9"))]
    elif name == "msc16":
        base = FRAME_BASE[1]
        rounds = [Round(cells, False, "16qam", 2779, 333).level(0, demand("1/3")).level(1, demand("2/3"))]
    elif name == "restart":
        # Decodes stopped with reads in flight (a negative stop is a cycle
        # count) or part way, then started again at once, with the decoder
        # taking bits at random, and the tables rebuilt between streams.
        base = FRAME_BASE[2]
        writer = (100, FRAME_BASE[4])
        configuration = (1200, 301, 55)
        rounds = [
            Round(cells, False, "64qam", 977, 0)
            .level(0, demand("1/4"), 0, -8).level(1, demand("1/2"), 0, -9).level(2, demand("3/4"), 0, -12),
            Round(cells, False, "64qam", 977, 0)
            .level(0, demand("1/4"), 0, 37).level(1, demand("1/2"), 1, 517).level(2, demand("3/4"), 0, 3),
            Round(cells, False, "64qam", 977, 0)
            .level(0, demand("1/4"), 1).level(1, demand("1/2"), 1).level(2, demand("3/4"), 1),
            Round(cells, False, "16qam", 1200, 301).level(0, demand("1/4"), 0, -10).level(1, demand("1/2"), 0, 2),
            Round(cells, False, "16qam", 1200, 301).level(0, demand("1/4"), 1).level(1, demand("1/2"), 1),
            Round(cells, True, "qpsk", n_sdc=55).level(0, demand("1/4"), 0, -12),
            Round(cells, True, "qpsk", n_sdc=55).level(0, demand("1/4"), 1),
            Round(cells, True, "16qam", n_sdc=55).level(0, demand("1/3"), 0, 41).level(1, demand("2/3"), 1),
            Round(cells, False, "64qam", 0, 0).level(0, demand("1/4")).level(1, demand("1/2"))
            .level(2, demand("3/4")),
            Round(cells, False, "64qam", 4, 1).level(0, demand("1/4"), 1).level(1, demand("1/2"), 1)
            .level(2, demand("3/4"), 1),
        ]
    else:
        raise SystemExit(f"unknown case {name}")

    words = [writer[0], writer[1], base, len(cells)] + cells + [len(rounds)]
    n_mux, n1, n_sdc = configuration
    for item in rounds:
        words += item.tables(n_mux, n1, n_sdc)
        words += [int(item.sdc), item.modulation]
        for reader in item.readers:
            words += reader
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--fault", action="store_true",
                        help="change one expected soft bit of the first interleaved level")
    args = parser.parse_args()
    words = case(args.name, random.Random(args.seed))
    if args.fault:
        fault_one(words)
    print("\n".join(str(word) for word in words))


def fault_one(words):
    """Negate a nonzero soft bit in the second half of the first whole interleaved decode."""
    index = 3
    index += 1 + words[index]
    rounds = words[index]
    index += 1
    for _ in range(rounds):
        index += 5
        for _ in range(3):
            if words[index] == 0:
                index += 1
                continue
            t0, stop_after, count = words[index + 1], words[index + 7], words[index + 8]
            softs = index + 9
            if t0 != 0 and stop_after == -1:
                for position in range(count // 2, count):
                    if words[softs + position] != 0:
                        words[softs + position] = -words[softs + position]
                        return
            index = softs + count
    raise SystemExit("--fault: no interleaved decode with a nonzero soft bit")


if __name__ == "__main__":
    main()
