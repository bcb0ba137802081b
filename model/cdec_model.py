# ==============================================================================
# cdec_model.py : bit-exact reference model of Gemshorn-CDEC
# ==============================================================================

from __future__ import annotations

import argparse
import functools
from dataclasses import dataclass, field

import numpy as np


# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

TAG_SDC = 0b01
TAG_A = 0b10
TAG_B = 0b11

MARKER_MSC = 0b01
MARKER_SDC = 0b10
MARKER_START = 0b11

QPSK = 0
QAM16 = 1
QAM64 = 2
MODULATIONS = {"qpsk": QPSK, "16qam": QAM16, "64qam": QAM64}
LABEL_BITS = {QPSK: 1, QAM16: 2, QAM64: 3}
POINT_STEP = {QPSK: 16, QAM16: 8, QAM64: 4}

MAX_N_MUX = 3840
MAX_N_SDC = 704
MAX_STEPS = (1 << 13) - 1
OUTPUT_REGION_BITS = {1: 6144, 2: 6912}

CELL_T0 = 5
LONG_DEPTH = 5

GENERATORS = (0o133, 0o171, 0o145, 0o133)
TAIL_STEPS = 6
BLOCK_STEPS = 64
CONVERGENCE_STEPS = 128
EARLIER_CONVERGENCE_STEPS = 60
METRIC_START = 128

MSC_BASES = (0x20, 0x30, 0x40)
SDC_BASES = (0x50, 0x60)

# Bit interleaver t0 of each level, by (sdc, modulation), None for a level
# without bit interleaving
BIT_INTERLEAVER_T0 = {
    (False, QAM64): (None, 13, 21),
    (False, QAM16): (13, 21),
    (True, QAM16):  (13, 21),
    (True, QPSK):   (21,),
}

INTERLEAVED_LEVELS = {
    stream: tuple(level for level, t0 in enumerate(levels) if t0 is not None)
    for stream, levels in BIT_INTERLEAVER_T0.items()
}


def _modulation(value):
    if isinstance(value, str):
        return MODULATIONS[value.lower()]
    return int(value)


# ------------------------------------------------------------------------------
# Interleavers
# ------------------------------------------------------------------------------

@functools.lru_cache(maxsize=128)
def _permutation(xin, t0):
    # With s = 4 the offset q is 0, and with s = 2 it is not an integer, so the
    # recurrence gives no permutation below a length of 5: those are the identity.
    if xin < 5:
        result = np.arange(xin, dtype=np.int64)
        result.flags.writeable = False
        return result

    size = 1 << (xin - 1).bit_length()
    offset = size // 4 - 1
    values = [0]
    value = 0
    for _ in range(xin - 1):
        value = (t0 * value + offset) % size
        while value >= xin:
            value = (t0 * value + offset) % size
        values.append(value)
    result = np.array(values, dtype=np.int64)
    result.flags.writeable = False
    return result


def permutation(xin, t0):
    """Values Pi(0) .. Pi(xin - 1) of the DRM permutation generator."""
    return _permutation(int(xin), int(t0)).tolist()


@functools.lru_cache(maxsize=128)
def _inverse_permutation(xin, t0):
    forward = _permutation(xin, t0)
    result = np.empty(xin, dtype=np.int64)
    result[forward] = np.arange(xin, dtype=np.int64)
    result.flags.writeable = False
    return result


def inverse_permutation(xin, t0):
    """Values Pi^-1(0) .. Pi^-1(xin - 1): the channel bit of each coded bit."""
    return _inverse_permutation(int(xin), int(t0)).tolist()


def _gamma(index, long_interleave):
    return index % LONG_DEPTH if long_interleave else 0


# ------------------------------------------------------------------------------
# Energy dispersal
# ------------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def _prbs_period():
    register = 0x1FF
    bits = []
    for _ in range(511):
        bit = ((register >> 8) ^ (register >> 4)) & 1
        bits.append(bit)
        register = ((register << 1) | bit) & 0x1FF
    return np.array(bits, dtype=np.int8)


def _prbs_array(count):
    period = _prbs_period()
    repeats = -(-count // len(period))
    return np.tile(period, max(repeats, 1))[:count]


def prbs(count):
    """Energy dispersal sequence from the all-ones start, count bits."""
    return _prbs_array(count).tolist()


def scramble(bits):
    """Adds the energy dispersal sequence to a bit stream (its own inverse)."""
    bits = np.asarray(bits, dtype=np.int8)
    return (bits ^ _prbs_array(len(bits))).tolist()


def pack_bytes(bits, tag):
    """Cuts a part's bits into (tag, byte) pairs, first bit in bit 7, zero filled."""
    bits = list(bits)
    result = []
    for start in range(0, len(bits), 8):
        chunk = bits[start:start + 8]
        chunk += [0] * (8 - len(chunk))
        value = 0
        for bit in chunk:
            value = (value << 1) | (bit & 1)
        result.append((tag, value))
    return result


# ------------------------------------------------------------------------------
# Puncturing
# ------------------------------------------------------------------------------

def _mask_from_rows(rows):
    mask = 0
    for k, row in enumerate(rows):
        for j, keep in enumerate(row):
            if keep == "1":
                mask |= 1 << (4 * j + k)
    return mask


# Patterns of the rates of ETSI ES 201 980 (rows are coded bits 0 to 3, columns
# are period steps). They were typed from memory of that standard's puncturing
# table and are not checked against it. The chip is programmable, so only
# their rates matter here.
_PUNCTURING_ROWS = {
    "1/4": ("1", "1", "1", "1"),
    "1/3": ("1", "1", "1", "0"),
    "1/2": ("1", "1", "0", "0"),
    "2/3": ("11", "10", "00", "00"),
    "3/4": ("111", "100", "000", "000"),
    "4/5": ("1111", "1000", "0000", "0000"),
    "7/8": ("1111111", "1000000", "0000000", "0000000"),
    "8/9": ("11111111", "10000000", "00000000", "00000000"),
}

PUNCTURING = {
    rate: (len(rows[0]), _mask_from_rows(rows)) for rate, rows in _PUNCTURING_ROWS.items()
}

# Tail bits are kept in this order: coded bits 0 and 1 of every tail step,
# then coded bit 2, then coded bit 3.
_TAIL_ORDER = (
    [4 * j + k for j in range(TAIL_STEPS) for k in (0, 1)]
    + [4 * j + 2 for j in range(TAIL_STEPS)]
    + [4 * j + 3 for j in range(TAIL_STEPS)]
)


def _period_keep(period, mask, steps):
    phase = np.arange(steps, dtype=np.int64) % period
    shifts = 4 * phase[:, None] + np.arange(4, dtype=np.int64)[None, :]
    return ((int(mask) >> shifts) & 1).astype(bool) if steps else np.zeros((0, 4), bool)


def _kept_count(period, mask, steps):
    per_step = [bin((mask >> (4 * j)) & 0xF).count("1") for j in range(period)]
    full, rest = divmod(steps, period)
    return full * sum(per_step) + sum(per_step[:rest])


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass
class LevelConfig:
    steps_a: int = 0
    steps_b: int = 0
    period_a: int = 1
    period_b: int = 1
    mask_a: int = 0
    mask_b: int = 0
    tail: int = 0

    @property
    def steps(self):
        return self.steps_a + self.steps_b

    @property
    def trellis_steps(self):
        return self.steps_a + self.steps_b + TAIL_STEPS

    def keep_pattern(self):
        """Kept coded bits, one row of four a trellis step."""
        tail = ((self.tail >> np.arange(4 * TAIL_STEPS)) & 1).astype(bool).reshape(TAIL_STEPS, 4)
        return np.concatenate([
            _period_keep(self.period_a, self.mask_a, self.steps_a),
            _period_keep(self.period_b, self.mask_b, self.steps_b),
            tail,
        ])

    def kept_bits(self):
        """Channel bits taken by the decoder: part A, part B and tail."""
        return (
            _kept_count(self.period_a, self.mask_a, self.steps_a),
            _kept_count(self.period_b, self.mask_b, self.steps_b),
            bin(self.tail & 0xFFFFFF).count("1"),
        )

    def register_values(self):
        return [
            self.steps_a,
            self.steps_b,
            (self.period_a - 1) | ((self.period_b - 1) << 4),
            self.mask_a & 0xFFFF,
            (self.mask_a >> 16) & 0xFFFF,
            self.mask_b & 0xFFFF,
            (self.mask_b >> 16) & 0xFFFF,
            self.tail & 0xFFFF,
            (self.tail >> 16) & 0xFF,
        ]

    @classmethod
    def from_register_values(cls, values):
        return cls(
            steps_a=values[0] & 0x1FFF,
            steps_b=values[1] & 0x1FFF,
            period_a=(values[2] & 7) + 1,
            period_b=((values[2] >> 4) & 7) + 1,
            mask_a=(values[3] & 0xFFFF) | ((values[4] & 0xFFFF) << 16),
            mask_b=(values[5] & 0xFFFF) | ((values[6] & 0xFFFF) << 16),
            tail=(values[7] & 0xFFFF) | ((values[8] & 0xFF) << 16),
        )


def _rate_pattern(rate):
    if rate not in PUNCTURING:
        raise ValueError(f"unknown code rate {rate!r}")
    return PUNCTURING[rate]


def _steps_for_bits(period, mask, bits):
    # Every pattern keeps at least one bit a step, so the count is unique.
    per_period = _kept_count(period, mask, period)
    steps = (bits // per_period) * period
    while _kept_count(period, mask, steps) < bits:
        steps += 1
    if _kept_count(period, mask, steps) != bits:
        return None
    return steps


def _part_b_level(period, mask, bits):
    steps = 0
    if bits >= 2 * TAIL_STEPS:
        per_period = _kept_count(period, mask, period)
        steps = max(0, (bits - 2 * TAIL_STEPS) // per_period * period - period)
        while _kept_count(period, mask, steps + 1) + 2 * TAIL_STEPS <= bits:
            steps += 1
    spare = bits - _kept_count(period, mask, steps)
    tail = 0
    for position in _TAIL_ORDER[:min(spare, 4 * TAIL_STEPS)]:
        tail |= 1 << position
    return steps, tail


@dataclass
class Config:
    msc_qam64: bool = True
    sdc_qam16: bool = False
    long_interleave: bool = True
    n_mux: int = MAX_N_MUX
    n1: int = 0
    n_sdc: int = 0
    msc_levels: list = field(default_factory=lambda: [LevelConfig() for _ in range(3)])
    sdc_levels: list = field(default_factory=lambda: [LevelConfig() for _ in range(2)])

    @property
    def n2(self):
        return self.n_mux - self.n1

    @property
    def msc_modulation(self):
        return QAM64 if self.msc_qam64 else QAM16

    @property
    def sdc_modulation(self):
        return QAM16 if self.sdc_qam16 else QPSK

    @property
    def msc_level_count(self):
        return 3 if self.msc_qam64 else 2

    @property
    def sdc_level_count(self):
        return 2 if self.sdc_qam16 else 1

    @property
    def depth(self):
        return LONG_DEPTH if self.long_interleave else 1

    @staticmethod
    def fit_n1(rates_a, n1):
        """Smallest N1 at or above n1 for which every level of part A fits exactly."""
        patterns = [_rate_pattern(rate) for rate in rates_a]
        candidate = max(int(n1), 0)
        while candidate <= MAX_N_MUX:
            if candidate in (1, 2):
                candidate = 3
                continue
            if all(_steps_for_bits(period, mask, 2 * candidate) is not None
                   for period, mask in patterns):
                return candidate
            candidate += 1
        raise ValueError(f"no N1 from {n1} fits the rates {rates_a}")

    @classmethod
    def build(cls, msc="64qam", rates_a=None, rates_b=None, n_mux=MAX_N_MUX, n1=0,
              sdc="qpsk", sdc_rates=None, n_sdc=0, long_interleave=True):
        """Configuration for the given modulations, code rates and cell counts.

        Rates are names of PUNCTURING, one for each level of the stream. Each
        level is one trellis over part A, part B and the tail. Part A takes the
        number of steps whose kept bits equal 2 N1 exactly, so that part B starts
        on the first channel bit of part B. A rate set for which no step count
        gives 2 N1 raises ValueError (fit_n1 finds the next N1 that works).

        Part B takes the largest number of steps whose kept bits, plus 12 tail
        bits, fit in 2 N2. The tail mask keeps coded bits 0 and 1 of all six
        tail steps and then as many more as fill 2 N2, in the order coded bit 2
        of tail steps 0 to 5, then coded bit 3. With these patterns that leaves
        no padding; a part B shorter than 12 bits gets a shorter tail. The SDC
        levels have no part A, and their part B is the whole block of N_SDC
        cells. Levels that the modulation does not use stay all zero.
        """
        msc_modulation = _modulation(msc)
        sdc_modulation = _modulation(sdc)
        if msc_modulation not in (QAM16, QAM64):
            raise ValueError("the MSC is 64-QAM or 16-QAM")
        if sdc_modulation not in (QPSK, QAM16):
            raise ValueError("the SDC is QPSK or 16-QAM")
        msc_count = LABEL_BITS[msc_modulation]
        sdc_count = LABEL_BITS[sdc_modulation]

        # Defaults: the sustained workload, and low SDC rates
        if rates_b is None:
            rates_b = ("2/3", "4/5", "8/9") if msc_count == 3 else ("1/2", "3/4")
        if sdc_rates is None:
            sdc_rates = ("1/2",) if sdc_count == 1 else ("1/3", "2/3")
        if rates_a is None:
            if n1:
                raise ValueError("part A needs rates_a")
            rates_a = rates_b
        if len(rates_a) != msc_count or len(rates_b) != msc_count:
            raise ValueError(f"the MSC needs {msc_count} rates a part")
        if len(sdc_rates) != sdc_count:
            raise ValueError(f"the SDC needs {sdc_count} rates")

        # Cell counts
        if not 1 <= n_mux <= MAX_N_MUX:
            raise ValueError(f"N_MUX {n_mux} outside 1 to {MAX_N_MUX}")
        if not 0 <= n1 <= n_mux:
            raise ValueError(f"N1 {n1} outside 0 to N_MUX")
        if not 0 <= n_sdc <= MAX_N_SDC:
            raise ValueError(f"N_SDC {n_sdc} outside 0 to {MAX_N_SDC}")

        # MSC levels
        msc_levels = []
        for level in range(3):
            if level >= msc_count:
                msc_levels.append(LevelConfig())
                continue
            period_a, mask_a = _rate_pattern(rates_a[level])
            period_b, mask_b = _rate_pattern(rates_b[level])
            steps_a = _steps_for_bits(period_a, mask_a, 2 * n1)
            if steps_a is None:
                raise ValueError(
                    f"level {level} at rate {rates_a[level]} cannot fill 2 N1 = {2 * n1} bits exactly "
                    f"(fit_n1 gives {cls.fit_n1(rates_a, n1)})")
            steps_b, tail = _part_b_level(period_b, mask_b, 2 * (n_mux - n1))
            msc_levels.append(LevelConfig(steps_a, steps_b, period_a, period_b, mask_a, mask_b, tail))

        # SDC levels
        sdc_levels = []
        for level in range(2):
            if level >= sdc_count or n_sdc == 0:
                sdc_levels.append(LevelConfig())
                continue
            period, mask = _rate_pattern(sdc_rates[level])
            steps_b, tail = _part_b_level(period, mask, 2 * n_sdc)
            sdc_levels.append(LevelConfig(0, steps_b, 1, period, 0, mask, tail))

        config = cls(msc_count == 3, sdc_count == 2, bool(long_interleave), n_mux, n1, n_sdc,
                     msc_levels, sdc_levels)
        config.check()
        return config

    def check(self):
        """Raises ValueError where the chip would decode undefined bytes."""
        for index, level in enumerate(self.msc_levels + self.sdc_levels):
            if level.steps_a > MAX_STEPS or level.steps_b > MAX_STEPS:
                raise ValueError(f"level block {index}: steps above {MAX_STEPS}")
        for level, limit in OUTPUT_REGION_BITS.items():
            if level < self.msc_level_count and self.msc_levels[level].steps > limit:
                raise ValueError(f"MSC level {level} decodes more than {limit} bits")
        if self.sdc_level_count == 2 and self.sdc_levels[1].steps > OUTPUT_REGION_BITS[1]:
            raise ValueError(f"SDC level 1 decodes more than {OUTPUT_REGION_BITS[1]} bits")

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    def register_writes(self, apply=False):
        """Ring writes (address, value) that load this configuration.

        With apply set, the CONTROL write that hands it to the core follows.
        """
        mode = int(self.msc_qam64) | (int(self.sdc_qam16) << 1) | (int(self.long_interleave) << 2)
        writes = [(0x10, mode), (0x11, self.n_mux), (0x12, self.n1), (0x13, self.n_sdc)]
        for base, level in zip(MSC_BASES + SDC_BASES, self.msc_levels + self.sdc_levels):
            writes += [(base + offset, value) for offset, value in enumerate(level.register_values())]
        if apply:
            writes.append((0x01, 0x0010))
        return writes

    @classmethod
    def from_registers(cls, registers):
        """Configuration as the core takes it from register values (address: value).

        N_MUX and N_SDC writes are clamped on the 16-bit write data, then fields
        are cut to their widths, and N1 is taken as at most N_MUX.
        """
        value = lambda address: registers.get(address, 0) & 0xFFFF
        mode = value(0x10)
        n_mux = min(value(0x11), MAX_N_MUX)
        n1 = min(value(0x12) & 0xFFF, n_mux)
        n_sdc = min(value(0x13), MAX_N_SDC)
        levels = [
            LevelConfig.from_register_values([value(base + offset) for offset in range(9)])
            for base in MSC_BASES + SDC_BASES
        ]
        return cls(bool(mode & 1), bool(mode & 2), bool(mode & 4), n_mux, n1, n_sdc,
                   levels[:3], levels[3:])


def payload_sizes(cfg):
    """Payload bits of part A and part B of one multiplex frame."""
    levels = cfg.msc_levels[:cfg.msc_level_count]
    return sum(level.steps_a for level in levels), sum(level.steps_b for level in levels)


def sdc_payload_size(cfg):
    """Payload bits of one SDC block."""
    return sum(level.steps for level in cfg.sdc_levels[:cfg.sdc_level_count])


# ------------------------------------------------------------------------------
# Cells and mapping
# ------------------------------------------------------------------------------

def make_cell(i, q, weight):
    """16-bit cell word from signed I and Q and the weight."""
    return ((int(i) & 63) << 10) | ((int(q) & 63) << 4) | (int(weight) & 15)


def cell_fields(cell):
    """Signed I, signed Q and weight of a cell word."""
    i = (cell >> 10) & 63
    q = (cell >> 4) & 63
    return i - 64 * (i >> 5), q - 64 * (q >> 5), cell & 15


def point(modulation, label):
    """Axis position of a label k."""
    modulation = _modulation(modulation)
    count = 1 << LABEL_BITS[modulation]
    return POINT_STEP[modulation] * (count - 1 - 2 * label)


def _soft_value(y, weight, modulation, level):
    count = 1 << LABEL_BITS[modulation]
    distance = [None, None]
    for label in range(count):
        bit = (label >> level) & 1
        d = abs(y - point(modulation, label))
        if distance[bit] is None or d < distance[bit]:
            distance[bit] = d
    llr = distance[1] - distance[0]
    magnitude = min(7, (abs(llr) * weight) >> 3)
    return magnitude if llr >= 0 else -magnitude


@functools.lru_cache(maxsize=None)
def _soft_table(modulation, level):
    table = np.array([[_soft_value(y, weight, modulation, level) for weight in range(16)]
                      for y in range(-32, 32)], dtype=np.int8)
    table.flags.writeable = False
    return table


def demap(cell, modulation, level, component):
    """Soft bit of one component (0 I, 1 Q) of a cell for label bit level."""
    modulation = _modulation(modulation)
    if not 0 <= level < LABEL_BITS[modulation]:
        raise ValueError(f"level {level} does not exist in modulation {modulation}")
    i, q, weight = cell_fields(cell)
    y = q if component else i
    return int(_soft_table(modulation, level)[y + 32, weight])


# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

class Channel:
    """Gaussian noise, 6-bit quantisation with saturation, and cell weights.

    snr_db is the mean cell energy over the noise power (Es/N0), None for no
    noise. weight is a constant from 0 to 15, or "random" for a weight drawn
    from 1 to 15 for every cell. erase is the share of cells whose weight is
    forced to 0.
    """

    def __init__(self, snr_db=None, seed=0, weight=8, erase=0.0):
        self.snr_db = snr_db
        self.weight = weight
        self.erase = erase
        self.random = np.random.default_rng(seed)

    def __call__(self, i, q, modulation):
        modulation = _modulation(modulation)
        i = np.asarray(i, dtype=np.float64)
        q = np.asarray(q, dtype=np.float64)

        # Noise
        if self.snr_db is not None:
            labels = np.arange(1 << LABEL_BITS[modulation])
            energy = 2 * np.mean([point(modulation, label) ** 2 for label in labels])
            sigma = np.sqrt(energy / (2 * 10 ** (self.snr_db / 10)))
            i = i + self.random.normal(0.0, sigma, i.shape)
            q = q + self.random.normal(0.0, sigma, q.shape)
        i = np.clip(np.rint(i), -32, 31).astype(np.int64)
        q = np.clip(np.rint(q), -32, 31).astype(np.int64)

        # Weights
        if self.weight == "random":
            weight = self.random.integers(1, 16, i.shape)
        else:
            weight = np.full(i.shape, int(self.weight), dtype=np.int64)
        if self.erase:
            weight = np.where(self.random.random(i.shape) < self.erase, 0, weight)

        return (((i & 63) << 10) | ((q & 63) << 4) | (weight & 15)).tolist()


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------

def _parity(value):
    return bin(value).count("1") & 1


# Coded bits 0 to 3 for the 7-bit vector {a_t, S_t}
_CODE_BITS = np.array([[_parity(v & g) for g in GENERATORS] for v in range(128)], dtype=np.int8)


def encode_level(bits, level_cfg):
    """Kept channel bits of one level: part A, part B, then the tail."""
    bits = np.asarray(bits, dtype=np.int64)
    if len(bits) != level_cfg.steps:
        raise ValueError(f"level takes {level_cfg.steps} bits, got {len(bits)}")

    # Shift register vectors, a_t in bit 6
    padded = np.concatenate([np.zeros(TAIL_STEPS, np.int64), bits & 1, np.zeros(TAIL_STEPS, np.int64)])
    steps = level_cfg.trellis_steps
    vectors = np.zeros(steps, dtype=np.int64)
    for age in range(7):
        vectors |= padded[TAIL_STEPS - age:TAIL_STEPS - age + steps] << (6 - age)

    coded = _CODE_BITS[vectors]
    return coded[level_cfg.keep_pattern()].tolist()


# ------------------------------------------------------------------------------
# Transmitter
# ------------------------------------------------------------------------------

# Bit interleavers of the standard by stream and level. The table is kept
# apart from BIT_INTERLEAVER_T0, which the receiver reads, so that a wrong
# entry in either shows as a failed round trip.
_STANDARD_T0 = {"I0": 13, "I1": 21}
_STANDARD_INTERLEAVERS = {
    "msc 64qam": (None, "I0", "I1"),
    "msc 16qam": ("I0", "I1"),
    "sdc 16qam": ("I0", "I1"),
    "sdc qpsk":  ("I1",),
}


def _standard_t0(stream, level):
    name = _STANDARD_INTERLEAVERS[stream][level]
    return None if name is None else _STANDARD_T0[name]


def _interleave(coded, xin, t0):
    # Channel bit i carries coded bit Pi(i), y(i) = x(Pi(i)).
    coded = np.asarray(coded, dtype=np.int8)
    if t0 is None:
        return coded
    return coded[_permutation(xin, t0)]


def _level_channel_bits(coded, parts, t0):
    coded = np.asarray(coded, dtype=np.int8)
    total = sum(parts)
    stream = np.zeros(total, dtype=np.int8)
    stream[:min(len(coded), total)] = coded[:total]
    pieces = []
    start = 0
    for xin in parts:
        pieces.append(_interleave(stream[start:start + xin], xin, t0))
        start += xin
    return np.concatenate(pieces) if pieces else stream


def _map_cells(level_bits, modulation, channel):
    count = len(level_bits[0]) // 2
    labels_i = np.zeros(count, dtype=np.int64)
    labels_q = np.zeros(count, dtype=np.int64)
    for level, bits in enumerate(level_bits):
        labels_i |= bits[0::2].astype(np.int64) << level
        labels_q |= bits[1::2].astype(np.int64) << level
    top = (1 << LABEL_BITS[modulation]) - 1
    step = POINT_STEP[modulation]
    return channel(step * (top - 2 * labels_i), step * (top - 2 * labels_q), modulation)


def _split_levels(bits, sizes):
    pieces = []
    start = 0
    for size in sizes:
        pieces.append(bits[start:start + size])
        start += size
    return pieces


def msc_mux_frame(cfg, payload_bits_a, payload_bits_b, channel=None):
    """N_MUX cells of one multiplex frame in multiplex order, after the channel."""
    channel = channel or Channel()
    size_a, size_b = payload_sizes(cfg)
    if len(payload_bits_a) != size_a or len(payload_bits_b) != size_b:
        raise ValueError(f"the frame carries {size_a} + {size_b} payload bits")
    levels = cfg.msc_levels[:cfg.msc_level_count]

    # Energy dispersal over part A then part B
    stream = scramble(list(payload_bits_a) + list(payload_bits_b))
    split_a = _split_levels(stream[:size_a], [level.steps_a for level in levels])
    split_b = _split_levels(stream[size_a:], [level.steps_b for level in levels])

    # Encode and interleave each level
    parts = (2 * cfg.n1, 2 * cfg.n2)
    stream_name = "msc 64qam" if cfg.msc_qam64 else "msc 16qam"
    level_bits = []
    for index, level in enumerate(levels):
        coded = encode_level(split_a[index] + split_b[index], level)
        level_bits.append(_level_channel_bits(coded, parts, _standard_t0(stream_name, index)))

    return _map_cells(level_bits, cfg.msc_modulation, channel)


def sdc_block(cfg, payload_bits, channel=None):
    """N_SDC cells of one SDC block, after the channel."""
    channel = channel or Channel()
    if len(payload_bits) != sdc_payload_size(cfg):
        raise ValueError(f"the SDC block carries {sdc_payload_size(cfg)} payload bits")
    if cfg.n_sdc == 0:
        return []
    levels = cfg.sdc_levels[:cfg.sdc_level_count]
    stream = scramble(payload_bits)
    split = _split_levels(stream, [level.steps for level in levels])

    stream_name = "sdc 16qam" if cfg.sdc_qam16 else "sdc qpsk"
    level_bits = []
    for index, level in enumerate(levels):
        coded = encode_level(split[index], level)
        level_bits.append(_level_channel_bits(coded, (2 * cfg.n_sdc,), _standard_t0(stream_name, index)))

    return _map_cells(level_bits, cfg.sdc_modulation, channel)


def transmission_frames(cfg, mux_frames, filler=0):
    """Cell-interleaved transmission frames, each in arrival order.

    Cell 0 of each frame is the one that carries the frame-start marker. The
    frames run until the last multiplex frame is complete, so there are
    len(mux_frames) + depth - 1 of them. Cells of multiplex frames outside the
    list are filler.
    """
    n_mux = cfg.n_mux
    frames = [np.asarray(frame, dtype=np.int64) for frame in mux_frames]
    if any(len(frame) != n_mux for frame in frames):
        raise ValueError(f"multiplex frames hold {n_mux} cells")
    order = _permutation(n_mux, CELL_T0)
    gamma = np.arange(n_mux) % LONG_DEPTH if cfg.long_interleave else np.zeros(n_mux, np.int64)

    result = []
    for n in range(len(frames) + cfg.depth - 1):
        cells = np.full(n_mux, filler, dtype=np.int64)
        for m in set((n - gamma).tolist()):
            if 0 <= m < len(frames):
                select = (n - gamma) == m
                cells[select] = frames[m][order[select]]
        result.append(cells.tolist())
    return result


def cell_beats(marker, cell):
    """The two input beats (data, marker) of a cell."""
    return [((cell >> 8) & 0xFF, marker), (cell & 0xFF, 0)]


# ------------------------------------------------------------------------------
# Cell writer
# ------------------------------------------------------------------------------

def cell_target(cfg, index, frame):
    """Multiplex frame and position written by MSC cell index of transmission frame."""
    return frame - _gamma(index, cfg.long_interleave), int(_permutation(cfg.n_mux, CELL_T0)[index])


def scatter(cfg, tx_frames):
    """Multiplex frames wholly written by a run of complete transmission frames."""
    regions = {}
    for n, cells in enumerate(tx_frames):
        for index, cell in enumerate(cells):
            m, position = cell_target(cfg, index, n)
            regions.setdefault(m, [None] * cfg.n_mux)[position] = cell
    return {m: cells for m, cells in regions.items() if m >= 0 and None not in cells}


# ------------------------------------------------------------------------------
# Level reader
# ------------------------------------------------------------------------------

def _read_level_array(cfg, cells, level, sdc, gather=_inverse_permutation):
    cells = np.asarray(cells, dtype=np.int64)
    if sdc:
        modulation = cfg.sdc_modulation
        parts = (2 * cfg.n_sdc,)
    else:
        modulation = cfg.msc_modulation
        parts = (2 * cfg.n1, 2 * cfg.n2)
    if len(cells) != sum(parts) // 2:
        raise ValueError(f"expected {sum(parts) // 2} cells, got {len(cells)}")
    if not 0 <= level < LABEL_BITS[modulation]:
        raise ValueError(f"level {level} does not exist in modulation {modulation}")

    # Channel bit of each coded bit, Pi^-1(j) within its part
    t0 = BIT_INTERLEAVER_T0[(sdc, modulation)][level]
    addresses = []
    base = 0
    for xin in parts:
        offsets = np.arange(xin, dtype=np.int64) if t0 is None else gather(xin, t0)
        addresses.append(base + offsets)
        base += xin
    addresses = np.concatenate(addresses)

    # Component and weight of each bit
    word = cells[addresses >> 1]
    component = np.where(addresses & 1, (word >> 4) & 63, (word >> 10) & 63)
    y = component - 64 * (component >> 5)
    return _soft_table(modulation, level)[y + 32, word & 15]


def read_level(cfg, cells, level, sdc=False):
    """Soft bits of one level in coded order, part A then part B."""
    return _read_level_array(cfg, cells, level, sdc).tolist()


# ------------------------------------------------------------------------------
# Viterbi decoder
# ------------------------------------------------------------------------------

_NEW_STATES = np.arange(64)
_PRED0 = (_NEW_STATES & 31) << 1
_PRED1 = _PRED0 | 1
_SIGN0 = 2 * _CODE_BITS[((_NEW_STATES >> 5) << 6) | _PRED0].astype(np.int64) - 1
_SIGN1 = 2 * _CODE_BITS[((_NEW_STATES >> 5) << 6) | _PRED1].astype(np.int64) - 1


def depuncture(softs, level_cfg):
    """Soft bits of every trellis step (T rows of four), erasures where dropped.

    softs is one stream, or a batch of streams one a row, which gives
    (T, batch, 4). A short stream is filled with erasures and a long one is cut.
    """
    softs = np.asarray(softs, dtype=np.int64)
    single = softs.ndim == 1
    batch = softs.reshape(1, -1) if single else softs
    keep = level_cfg.keep_pattern()
    needed = int(keep.sum())
    stream = np.zeros((batch.shape[0], needed), dtype=np.int64)
    taken = min(needed, batch.shape[1])
    stream[:, :taken] = batch[:, :taken]
    steps = np.zeros((batch.shape[0],) + keep.shape, dtype=np.int64)
    steps[:, keep] = stream
    return steps[0] if single else steps.transpose(1, 0, 2)


def branch_metrics(step_softs):
    """Branch metrics of both predecessors of every new state, (T, ..., 64) each."""
    # Bit cost 7 + s for a coded 1 and 7 - s for a coded 0 sums to 28 + sum(s (2c - 1)).
    metric0 = 28 + step_softs @ _SIGN0.T
    metric1 = 28 + step_softs @ _SIGN1.T
    return metric0, metric1


def add_compare_select(metric0, metric1):
    """Decisions (T, ..., 64) of the modulo-1024 recursion from the start metrics."""
    shape = metric0.shape[1:]
    metrics = np.full(shape, METRIC_START, dtype=np.int16)
    metrics[..., 0] = 0
    metric0 = metric0.astype(np.int16)
    metric1 = metric1.astype(np.int16)
    decisions = np.empty(metric0.shape, dtype=bool)
    for t in range(metric0.shape[0]):
        candidate0 = (metrics[..., _PRED0] + metric0[t]) & 1023
        candidate1 = (metrics[..., _PRED1] + metric1[t]) & 1023
        decision = ((candidate1 - candidate0) & 1023) >= 512
        decisions[t] = decision
        metrics = np.where(decision, candidate1, candidate0)
    return decisions


def decision_words(decisions):
    """Decisions of each step as a 64-bit word, bit S for new state S."""
    packed = np.packbits(decisions, axis=-1, bitorder="little")
    return packed.view("<u8")[..., 0]


def traceback(words, convergence=CONVERGENCE_STEPS):
    """Decoded bit of every trellis step from its decision words.

    Block b of 64 steps is traced from state 0 after step
    min(64 b + 63 + convergence, T - 1).
    """
    words = [int(word) for word in words]
    total = len(words)
    bits = [0] * total
    for start in range(0, total, BLOCK_STEPS):
        end = min(start + BLOCK_STEPS - 1, total - 1)
        first = min(start + BLOCK_STEPS - 1 + convergence, total - 1)
        state = 0
        for t in range(first, start - 1, -1):
            if t <= end:
                bits[t] = state >> 5
            state = ((state & 31) << 1) | ((words[t] >> state) & 1)
    return bits


def viterbi(softs, level_cfg, convergence=CONVERGENCE_STEPS):
    """Decoded information bits (STEPS_A + STEPS_B) of one level's soft stream."""
    metric0, metric1 = branch_metrics(depuncture(softs, level_cfg))
    words = decision_words(add_compare_select(metric0, metric1))
    return traceback(words.tolist(), convergence)[:level_cfg.steps]


def decoder_words(bits):
    """Words (data, valid bits) that a decoder delivers, the first bit in bit 63."""
    words = []
    for start in range(0, len(bits), 64):
        chunk = list(bits[start:start + 64])
        data = 0
        for bit in chunk:
            data = (data << 1) | (bit & 1)
        words.append((data << (64 - len(chunk)), len(chunk)))
    return words


# ------------------------------------------------------------------------------
# Receiver
# ------------------------------------------------------------------------------

def decoded_msc_bits(cfg, mux_cells, convergence=CONVERGENCE_STEPS):
    """Decoded bits of every level of a multiplex frame, before energy dispersal."""
    return [viterbi(_read_level_array(cfg, mux_cells, level, False), cfg.msc_levels[level], convergence)
            for level in range(cfg.msc_level_count)]


def decode_msc(cfg, mux_cells, convergence=CONVERGENCE_STEPS):
    """Output (tag, byte) pairs of one multiplex frame."""
    levels = cfg.msc_levels[:cfg.msc_level_count]
    decoded = decoded_msc_bits(cfg, mux_cells, convergence)

    # Multiplex order
    part_a = [bit for level, bits in zip(levels, decoded) for bit in bits[:level.steps_a]]
    part_b = [bit for level, bits in zip(levels, decoded) for bit in bits[level.steps_a:]]

    stream = scramble(part_a + part_b)
    return pack_bytes(stream[:len(part_a)], TAG_A) + pack_bytes(stream[len(part_a):], TAG_B)


def decode_sdc(cfg, sdc_cells, convergence=CONVERGENCE_STEPS):
    """Output (tag, byte) pairs of one SDC block."""
    if cfg.n_sdc == 0:
        return []
    stream = []
    for level in range(cfg.sdc_level_count):
        softs = _read_level_array(cfg, sdc_cells, level, True)
        stream += viterbi(softs, cfg.sdc_levels[level], convergence)
    return pack_bytes(scramble(stream), TAG_SDC)


class Receiver:
    """Frame sequencer, cell writer and decodes, cell by cell.

    Takes input beats (beat) or whole cells with their marker (cell), keeps
    the status counters and collects the output pairs in decode order.
    Decodes are taken to finish before their region is written again, so
    cells dropped for a region still being decoded are not modelled.
    """

    def __init__(self, cfg):
        self.cfg = cfg
        self.output = []
        self.frames_decoded = 0
        self.frames_skipped = 0
        self.cells_dropped = 0
        self.sdc_decoded = 0
        self.sdc_skipped = 0
        self.decoded_frames = []
        self.restart()

    def restart(self, cfg=None):
        """Reset, configuration apply or BIST end: wait for the next frame start."""
        if cfg is not None:
            self.cfg = cfg
        self.pending = None
        self.started = False
        self.frame = -1
        self.msc_count = 0
        self.in_frame = False
        self.complete = set()
        self.regions = {}
        self.sdc_cells = []
        self.sdc_closed = False

    def reset_counters(self):
        self.frames_decoded = 0
        self.frames_skipped = 0
        self.cells_dropped = 0
        self.sdc_decoded = 0
        self.sdc_skipped = 0

    def counters(self):
        return {
            "FRAMES_DECODED": self.frames_decoded & 0xFFFF,
            "FRAMES_SKIPPED": self.frames_skipped & 0xFFFF,
            "CELLS_DROPPED": self.cells_dropped & 0xFFFF,
            "SDC_DECODED": self.sdc_decoded & 0xFFFF,
            "SDC_SKIPPED": self.sdc_skipped & 0xFFFF,
        }

    # Input beats
    def beat(self, data, marker):
        if marker:
            if self.pending is not None:
                self.cells_dropped += 1
            self.pending = (data & 0xFF, marker)
            return
        if self.pending is None:
            self.cells_dropped += 1
            return
        first, first_marker = self.pending
        self.pending = None
        self.cell(first_marker, (first << 8) | (data & 0xFF))

    # Whole cells
    def cell(self, marker, cell):
        cfg = self.cfg
        if marker == MARKER_START:
            if self.in_frame:
                self._end_frame(False)
            if self.started and 0 < len(self.sdc_cells) < cfg.n_sdc:
                self.sdc_skipped += 1
            self.sdc_cells = []
            self.sdc_closed = False
            self.started = True
            self.frame += 1
            self.msc_count = 0
            self.in_frame = True
            self._write(cell)
            return

        if not self.started or marker not in (MARKER_MSC, MARKER_SDC):
            self.cells_dropped += 1
            return

        if marker == MARKER_SDC:
            if self.sdc_closed or len(self.sdc_cells) >= cfg.n_sdc:
                self.cells_dropped += 1
                return
            self.sdc_cells.append(cell)
            if len(self.sdc_cells) == cfg.n_sdc:
                self.sdc_closed = True
                self.output += decode_sdc(cfg, self.sdc_cells)
                self.sdc_decoded += 1
                self.sdc_cells = []
            return

        if not self.in_frame:
            self.cells_dropped += 1
            return
        self._write(cell)

    def _write(self, cell):
        m, position = cell_target(self.cfg, self.msc_count, self.frame)
        if m >= 0:
            self.regions.setdefault(m, [None] * self.cfg.n_mux)[position] = cell
        self.msc_count += 1
        if self.msc_count == self.cfg.n_mux:
            self.in_frame = False
            self._end_frame(True)

    def _end_frame(self, complete):
        self.in_frame = False
        n = self.frame
        if complete:
            self.complete.add(n)
        m = n - self.cfg.depth + 1
        region = self.regions.pop(m, None)
        if m >= 0 and all(frame in self.complete for frame in range(m, n + 1)):
            self.output += decode_msc(self.cfg, region)
            self.frames_decoded += 1
            self.decoded_frames.append(m)
        else:
            self.frames_skipped += 1
        self.complete.discard(m)


# ------------------------------------------------------------------------------
# Traceback convergence cost
# ------------------------------------------------------------------------------

def traceback_cost(snrs_db, frames, seed=1, convergences=(EARLIER_CONVERGENCE_STEPS, CONVERGENCE_STEPS), batch=8):
    """Bit error rate of MSC level 2 at rate 8/9 for each convergence depth.

    Full 3,840-cell 64-QAM frames (rates 2/3, 4/5, 8/9, all part B) pass a
    Gaussian channel with weight 8 (an infinite SNR adds no noise). Returns
    {snr: {convergence: (errors, bits)}}.
    """
    cfg = Config.build(msc="64qam", rates_b=("2/3", "4/5", "8/9"), n_mux=MAX_N_MUX, n1=0,
                       long_interleave=False)
    level = cfg.msc_levels[2]
    size_a, size_b = payload_sizes(cfg)
    offset = cfg.msc_levels[0].steps_b + cfg.msc_levels[1].steps_b
    random = np.random.default_rng(seed)
    results = {}
    for snr in snrs_db:
        noise = None if np.isinf(snr) else snr
        channel = Channel(snr_db=noise, seed=int(random.integers(1 << 31)))
        counts = {depth: [0, 0] for depth in convergences}
        for first in range(0, frames, batch):
            sent = []
            streams = []
            for _ in range(min(batch, frames - first)):
                payload = random.integers(0, 2, size_b).tolist()
                cells = msc_mux_frame(cfg, [], payload, channel)
                sent.append(scramble(payload)[offset:offset + level.steps])
                streams.append(_read_level_array(cfg, cells, 2, False))
            metric0, metric1 = branch_metrics(depuncture(np.array(streams), level))
            words = decision_words(add_compare_select(metric0, metric1))
            for index, reference in enumerate(sent):
                column = words[:, index].tolist()
                for depth in convergences:
                    decoded = traceback(column, depth)[:level.steps]
                    counts[depth][0] += int(np.count_nonzero(np.array(decoded) != np.array(reference)))
                    counts[depth][1] += level.steps
        results[snr] = {depth: tuple(count) for depth, count in counts.items()}
    return results


def main():
    parser = argparse.ArgumentParser(description="Gemshorn-CDEC reference model")
    parser.add_argument("--traceback-cost", action="store_true",
                        help="print the level 2 bit error rate at rate 8/9 for two convergence depths")
    parser.add_argument("--snr", type=float, nargs="+", default=[18.0, 19.0, 20.0, 21.0, 22.0, float("inf")])
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.traceback_cost:
        parser.print_help()
        return
    results = traceback_cost(arguments.snr, arguments.frames, arguments.seed)
    print(f"{'Es/N0 dB':>9} {'bits':>10} {'errors 60':>10} {'BER 60':>10} {'errors 128':>11} {'BER 128':>10}")
    for snr, counts in results.items():
        errors_short, bits = counts[EARLIER_CONVERGENCE_STEPS]
        errors_long, _ = counts[CONVERGENCE_STEPS]
        print(f"{snr:9.1f} {bits:10d} {errors_short:10d} {errors_short / bits:10.2e} "
              f"{errors_long:11d} {errors_long / bits:10.2e}")


if __name__ == "__main__":
    main()
