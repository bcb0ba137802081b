# ==============================================================================
# test_model.py : checks of the Gemshorn-CDEC reference model
# ==============================================================================

import sys

import numpy as np

import cdec_model as model


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def random_bits(random, count):
    return random.integers(0, 2, count).tolist()


def msc_round_trip(cfg, seed, channel=None, convergence=model.CONVERGENCE_STEPS):
    random = np.random.default_rng(seed)
    size_a, size_b = model.payload_sizes(cfg)
    payload_a = random_bits(random, size_a)
    payload_b = random_bits(random, size_b)
    cells = model.msc_mux_frame(cfg, payload_a, payload_b, channel)
    sent = model.pack_bytes(payload_a, model.TAG_A) + model.pack_bytes(payload_b, model.TAG_B)
    return model.decode_msc(cfg, cells, convergence), sent


def sdc_round_trip(cfg, seed):
    random = np.random.default_rng(seed)
    payload = random_bits(random, model.sdc_payload_size(cfg))
    cells = model.sdc_block(cfg, payload)
    return model.decode_sdc(cfg, cells), model.pack_bytes(payload, model.TAG_SDC)


def reference_viterbi(softs, level):
    """Scalar decoder written step by step from the decoder's rules."""
    keep = level.keep_pattern().tolist()
    total = len(keep)

    # Depuncturing
    stream = iter(list(softs) + [0] * (4 * total))
    step_softs = [[next(stream) if kept else 0 for kept in row] for row in keep]

    # Recursion, with unbounded metrics alongside to check the modulo compare
    metrics = [0] + [128] * 63
    exact = list(metrics)
    decisions = []
    for t in range(total):
        new_metrics = [0] * 64
        new_exact = [0] * 64
        word = [0] * 64
        for state in range(64):
            candidates = []
            for choice in (0, 1):
                previous = ((state & 31) << 1) | choice
                vector = ((state >> 5) << 6) | previous
                cost = 0
                for k, generator in enumerate(model.GENERATORS):
                    coded = bin(vector & generator).count("1") & 1
                    cost += 7 + step_softs[t][k] if coded else 7 - step_softs[t][k]
                candidates.append(((metrics[previous] + cost) % 1024, exact[previous] + cost))
            decision = 1 if (candidates[1][0] - candidates[0][0]) % 1024 >= 512 else 0
            assert decision == (1 if candidates[1][1] < candidates[0][1] else 0)
            new_metrics[state], new_exact[state] = candidates[decision]
            word[state] = decision
        assert max(new_exact) - min(new_exact) <= 464
        metrics, exact = new_metrics, new_exact
        decisions.append(word)

    # Traceback of every step on its own from state 0 after c(t)
    bits = []
    for t in range(level.steps):
        start = min(64 * (t // 64) + 191, total - 1)
        state = 0
        for step in range(start, t, -1):
            state = ((state & 31) << 1) | decisions[step][state]
        bits.append(state >> 5)
    return bits


# ------------------------------------------------------------------------------
# Interleavers and energy dispersal
# ------------------------------------------------------------------------------

def test_permutation_hand_cases():
    assert model.permutation(0, 5) == []
    assert model.permutation(1, 13) == [0]
    assert model.permutation(5, 5) == [0, 1, 4, 2, 3]
    assert model.permutation(6, 13) == [0, 1, 4, 5, 2, 3]
    assert model.permutation(8, 13) == [0, 1, 6, 7, 4, 5, 2, 3]
    assert model.permutation(16, 5) == [0, 3, 2, 13, 4, 7, 6, 1, 8, 11, 10, 5, 12, 15, 14, 9]
    assert model.permutation(10, 13) == [0, 3, 5, 4, 7, 9, 8, 2, 6, 1]


def test_permutation_is_permutation():
    lengths = list(range(5, 300)) + [704, 1408, 2 * 1921, 3840, 5000, 7680]
    for xin in lengths:
        for t0 in (model.CELL_T0, 13, 21):
            values = model.permutation(xin, t0)
            assert sorted(values) == list(range(xin)), (xin, t0)


def test_permutation_long_bit_interleaver():
    values = model.permutation(7680, 13)
    assert values[:3] == [0, 2047, 4082]
    assert values.index(1) == 2721


def test_permutation_short_lengths_are_identity():
    for xin in (1, 2, 3, 4):
        assert model.permutation(xin, 13) == list(range(xin))
        assert model.permutation(xin, 5) == list(range(xin))


def test_inverse_permutation():
    assert model.inverse_permutation(0, 21) == []
    assert model.inverse_permutation(4, 21) == [0, 1, 2, 3]
    assert model.inverse_permutation(10, 13) == [0, 9, 7, 1, 3, 2, 8, 4, 6, 5]
    assert model.inverse_permutation(7680, 13)[1] == 2721
    assert model.inverse_permutation(7680, 21)[1] == 3494
    lengths = [2, 4, 6, 8, 10, 130, 514, 1408, 4098, 7680, 8190, 8192]
    for xin in lengths:
        for t0 in (13, 21):
            forward = model.permutation(xin, t0)
            inverse = model.inverse_permutation(xin, t0)
            assert all(forward[inverse[j]] == j for j in range(xin)), (xin, t0)


def test_bit_interleaver_table():
    assert model.BIT_INTERLEAVER_T0 == {
        (False, model.QAM64): (None, 13, 21),
        (False, model.QAM16): (13, 21),
        (True, model.QAM16): (13, 21),
        (True, model.QPSK): (21,),
    }
    assert model.INTERLEAVED_LEVELS == {
        (False, model.QAM64): (1, 2),
        (False, model.QAM16): (0, 1),
        (True, model.QAM16): (0, 1),
        (True, model.QPSK): (0,),
    }


def test_prbs_prefix_and_period():
    assert model.prbs(16) == [int(bit) for bit in "0000011110111110"]
    sequence = model.prbs(1022)
    assert sequence[:511] == sequence[511:]
    assert all(sequence[:period] * (511 // period + 1) != sequence[:511] for period in (7, 73))
    assert model.scramble(model.scramble([1, 0, 1, 1] * 50)) == [1, 0, 1, 1] * 50


# ------------------------------------------------------------------------------
# Encoder and puncturing
# ------------------------------------------------------------------------------

def test_encoder_impulse_response():
    level = model.LevelConfig(steps_a=1, period_a=1, mask_a=0xF, tail=0xFFFFFF)
    coded = model.encode_level([1], level)
    expected = []
    for j in range(7):
        expected += [(generator >> (6 - j)) & 1 for generator in (0o133, 0o171, 0o145, 0o133)]
    assert coded == expected


def test_encoder_matches_convolution():
    random = np.random.default_rng(3)
    bits = random_bits(random, 40)
    level = model.LevelConfig(steps_a=40, period_a=1, mask_a=0xF, tail=0xFFFFFF)
    coded = np.array(model.encode_level(bits, level)).reshape(-1, 4)
    for k, generator in enumerate((0o133, 0o171, 0o145, 0o133)):
        taps = [(generator >> (6 - age)) & 1 for age in range(7)]
        assert (np.convolve(bits, taps) % 2).tolist() == coded[:, k].tolist()


def test_puncturing_rates():
    for rate, (period, mask) in model.PUNCTURING.items():
        numerator, denominator = (int(part) for part in rate.split("/"))
        kept = bin(mask & ((1 << (4 * period)) - 1)).count("1")
        assert mask >> (4 * period) == 0
        assert kept * numerator == period * denominator, rate
        assert all((mask >> (4 * j)) & 1 for j in range(period))


def test_puncturing_order_and_tail():
    period, mask = model.PUNCTURING["2/3"]
    level = model.LevelConfig(steps_b=3, period_b=period, mask_b=mask, tail=0x000021)
    bits = [1, 0, 1]
    full = model.LevelConfig(steps_b=3, period_b=1, mask_b=0xF, tail=0xFFFFFF)
    mother = model.encode_level(bits, full)
    kept = model.encode_level(bits, level)
    assert kept == [mother[0], mother[1], mother[4], mother[8], mother[9], mother[12], mother[17]]


# ------------------------------------------------------------------------------
# Demapper and cells
# ------------------------------------------------------------------------------

def test_cell_fields():
    cell = model.make_cell(-32, 31, 9)
    assert cell == 0b100000_011111_1001
    assert model.cell_fields(cell) == (-32, 31, 9)
    assert model.cell_fields(model.make_cell(-1, -7, 0)) == (-1, -7, 0)


def test_demap_hand_values():
    cases = [
        # modulation, y, weight, level, soft
        ("64qam", 28, 8, 0, 7),
        ("64qam", 0, 8, 2, 0),
        ("64qam", 2, 8, 2, 4),
        ("64qam", 2, 15, 2, 7),
        ("64qam", 2, 3, 2, 1),
        ("64qam", -3, 8, 2, -6),
        ("64qam", 16, 8, 1, 0),
        ("64qam", 17, 8, 1, 2),
        ("64qam", -32, 15, 2, -7),
        ("64qam", 24, 8, 0, 0),
        ("64qam", 23, 8, 0, -2),
        ("16qam", 24, 8, 0, 7),
        ("16qam", 16, 8, 0, 0),
        ("16qam", -17, 8, 0, -2),
        ("16qam", -9, 8, 1, -7),
        ("qpsk", 5, 8, 0, 7),
        ("qpsk", 1, 8, 0, 2),
        ("qpsk", -1, 5, 0, -1),
        ("qpsk", 20, 0, 0, 0),
    ]
    for modulation, y, weight, level, soft in cases:
        assert model.demap(model.make_cell(y, 0, weight), modulation, level, 0) == soft, (modulation, y, level)
        assert model.demap(model.make_cell(0, y, weight), modulation, level, 1) == soft, (modulation, y, level)


def test_demap_symmetric():
    for modulation in ("64qam", "16qam", "qpsk"):
        for level in range(model.LABEL_BITS[model.MODULATIONS[modulation]]):
            for y in range(-31, 32):
                for weight in range(16):
                    plus = model.demap(model.make_cell(y, 0, weight), modulation, level, 0)
                    minus = model.demap(model.make_cell(-y, 0, weight), modulation, level, 0)
                    assert -7 <= plus <= 7
                    assert plus == -minus


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

def test_build_fills_parts():
    rates_a = ("1/4", "1/2", "3/4")
    n1 = model.Config.fit_n1(rates_a, 300)
    cfg = model.Config.build(msc="64qam", rates_a=rates_a, rates_b=("1/3", "2/3", "4/5"),
                             n_mux=3000, n1=n1, sdc="16qam", sdc_rates=("1/3", "2/3"), n_sdc=500)
    for level in cfg.msc_levels:
        kept_a, kept_b, kept_tail = level.kept_bits()
        assert kept_a == 2 * cfg.n1
        assert kept_b + kept_tail == 2 * cfg.n2
        assert 12 <= kept_tail <= 24
    for level in cfg.sdc_levels:
        kept_a, kept_b, kept_tail = level.kept_bits()
        assert (kept_a, kept_b + kept_tail) == (0, 2 * cfg.n_sdc)
    try:
        model.Config.build(msc="64qam", rates_a=rates_a, n_mux=3000, n1=n1 + 1)
    except ValueError:
        pass
    else:
        raise AssertionError("part A that cannot be filled was accepted")


def test_register_writes():
    cfg = model.Config.build(msc="16qam", rates_a=("1/3", "2/3"), rates_b=("1/2", "3/4"),
                             n_mux=2000, n1=model.Config.fit_n1(("1/3", "2/3"), 200),
                             sdc="qpsk", sdc_rates=("1/4",), n_sdc=300, long_interleave=False)
    writes = cfg.register_writes()
    registers = dict(writes)
    assert len(writes) == len(registers) == 4 + 5 * 9
    assert registers[0x10] == 0b000
    assert (registers[0x11], registers[0x12], registers[0x13]) == (2000, cfg.n1, 300)
    assert registers[0x22] == (1 - 1) | ((1 - 1) << 4)
    assert registers[0x32] == (2 - 1) | ((3 - 1) << 4)
    assert registers[0x33] | (registers[0x34] << 16) == model.PUNCTURING["2/3"][1]
    assert registers[0x37] | (registers[0x38] << 16) == cfg.msc_levels[1].tail
    assert all(value == 0 for address, value in writes if 0x40 <= address < 0x50)
    assert model.Config.from_registers(registers) == cfg
    assert cfg.register_writes(apply=True)[-1] == (0x01, 0x0010)

    # Clamps of the register map
    clamped = model.Config.from_registers({0x11: 4000, 0x12: 4000, 0x13: 1000})
    assert (clamped.n_mux, clamped.n1, clamped.n_sdc) == (3840, 3840, 704)


# ------------------------------------------------------------------------------
# Round trips
# ------------------------------------------------------------------------------

def test_round_trip_msc_64qam():
    cases = [
        (("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), 3840, 480, True),
        (("1/2", "3/4", "7/8"), ("1/2", "2/3", "7/8"), 3000, 640, False),
    ]
    for seed, (rates_a, rates_b, n_mux, n1, long_interleave) in enumerate(cases):
        cfg = model.Config.build(msc="64qam", rates_a=rates_a, rates_b=rates_b, n_mux=n_mux,
                                 n1=model.Config.fit_n1(rates_a, n1), long_interleave=long_interleave)
        decoded, sent = msc_round_trip(cfg, seed)
        assert decoded == sent, (rates_a, rates_b)


def test_round_trip_msc_16qam():
    for seed, (rates_a, rates_b) in enumerate([(("1/3", "2/3"), ("1/2", "3/4")),
                                              (("1/4", "1/2"), ("2/3", "4/5"))]):
        cfg = model.Config.build(msc="16qam", rates_a=rates_a, rates_b=rates_b, n_mux=2500,
                                 n1=model.Config.fit_n1(rates_a, 333))
        decoded, sent = msc_round_trip(cfg, 10 + seed, model.Channel(weight="random"))
        assert decoded == sent, (rates_a, rates_b)


def test_round_trip_sdc():
    cases = [("16qam", ("1/3", "2/3")), ("16qam", ("1/2", "3/4")), ("qpsk", ("1/4",)), ("qpsk", ("1/2",))]
    for seed, (sdc, rates) in enumerate(cases):
        cfg = model.Config.build(msc="64qam", n_mux=3840, sdc=sdc, sdc_rates=rates, n_sdc=673)
        decoded, sent = sdc_round_trip(cfg, 20 + seed)
        assert decoded == sent, (sdc, rates)


def test_round_trip_rate_8_9():
    # Level 2 at 8/9 is exact with the chip's 128 steps of convergence; 60 steps
    # from state 0 can lose bits of a noiseless frame, as the next test shows.
    cfg = model.Config.build(msc="64qam", rates_a=("2/3", "4/5", "8/9"), rates_b=("2/3", "4/5", "8/9"),
                             n_mux=3840, n1=model.Config.fit_n1(("2/3", "4/5", "8/9"), 360))
    decoded, sent = msc_round_trip(cfg, 30)
    assert decoded == sent


def test_rate_8_9_short_convergence():
    cfg = model.Config.build(msc="64qam", rates_b=("1/2", "1/2", "8/9"), n_mux=3840, long_interleave=False)
    level = cfg.msc_levels[2]
    random = np.random.default_rng(11)
    bits = random_bits(random, level.steps)
    softs = [7 - 14 * bit for bit in model.encode_level(bits, level)]
    errors = {depth: sum(a != b for a, b in zip(model.viterbi(softs, level, depth), bits)) for depth in (60, 128)}
    assert errors == {60: 6, 128: 0}
    assert model.viterbi(softs, level) == reference_viterbi(softs, level)


def coded_levels(cfg, payload_a, payload_b=None, sdc=False):
    """Coded bits of every level of a frame or SDC block, as the encoder gives them."""
    if sdc:
        levels = cfg.sdc_levels[:cfg.sdc_level_count]
        stream = model.scramble(payload_a)
        sizes = [level.steps for level in levels]
        pieces = [stream[sum(sizes[:k]):sum(sizes[:k + 1])] for k in range(len(levels))]
        return [model.encode_level(piece, level) for piece, level in zip(pieces, levels)]
    levels = cfg.msc_levels[:cfg.msc_level_count]
    stream = model.scramble(list(payload_a) + list(payload_b))
    size_a = len(payload_a)
    coded = []
    first_a = first_b = 0
    for level in levels:
        bits = stream[first_a:first_a + level.steps_a] + stream[size_a + first_b:size_a + first_b + level.steps_b]
        coded.append(model.encode_level(bits, level))
        first_a += level.steps_a
        first_b += level.steps_b
    return coded


def standard_frames():
    """Noiseless frames of every stream from the transmitter, with their coded bits.

    Yields (name, cfg, cells, sdc, coded bits of each level).
    """
    random = np.random.default_rng(45)
    msc_cases = [
        ("64-QAM, N1 unaligned", "64qam", ("1/2", "3/4", "8/9"), ("2/3", "4/5", "8/9"), 3840, 701),
        ("64-QAM, N1 = N_MUX", "64qam", ("1/2", "3/4", "7/8"), ("1/2", "3/4", "7/8"), 2049, 2049),
        ("16-QAM, N1 unaligned", "16qam", ("1/3", "2/3"), ("1/2", "3/4"), 2500, 333),
        ("16-QAM, N1 = 0", "16qam", ("1/3", "2/3"), ("1/3", "2/3"), 1500, 0),
    ]
    for name, msc, rates_a, rates_b, n_mux, n1 in msc_cases:
        n1 = model.Config.fit_n1(rates_a, n1) if 0 < n1 < n_mux else n1
        cfg = model.Config.build(msc=msc, rates_a=rates_a, rates_b=rates_b, n_mux=n_mux, n1=n1)
        size_a, size_b = model.payload_sizes(cfg)
        payload_a = random_bits(random, size_a)
        payload_b = random_bits(random, size_b)
        cells = model.msc_mux_frame(cfg, payload_a, payload_b)
        yield name, cfg, cells, False, coded_levels(cfg, payload_a, payload_b)

    sdc_cases = [
        ("SDC 16-QAM", "16qam", ("1/3", "2/3"), 673),
        ("SDC QPSK", "qpsk", ("1/2",), 704),
        ("SDC QPSK, short", "qpsk", ("1/4",), 130),
    ]
    for name, sdc, rates, n_sdc in sdc_cases:
        cfg = model.Config.build(msc="64qam", n_mux=3840, sdc=sdc, sdc_rates=rates, n_sdc=n_sdc)
        payload = random_bits(random, model.sdc_payload_size(cfg))
        cells = model.sdc_block(cfg, payload)
        yield name, cfg, cells, True, coded_levels(cfg, payload, sdc=True)


def test_transmitter_follows_standard():
    # Channel bit i carries coded bit Pi(i) of its part, for the t0 of the level
    random = np.random.default_rng(41)
    parts = (2 * 701, 2 * 3139)
    coded = random_bits(random, sum(parts))
    for t0 in (13, 21):
        channel = model._level_channel_bits(coded, parts, t0).tolist()
        base = 0
        for xin in parts:
            order = model.permutation(xin, t0)
            assert all(channel[base + i] == coded[base + order[i]] for i in range(xin)), (t0, xin)
            base += xin

    # Coded bit 1 of part B alone set: level 1 (I0) puts it at channel bit
    # 2,721 and level 2 (I1) at 3,494, level 0 leaves it in place
    cfg = model.Config.build(msc="64qam", rates_b=("1/2", "3/4", "8/9"), n_mux=3840, n1=0)
    impulse = [0, 1] + [0] * (2 * cfg.n_mux - 2)
    level_bits = [model._level_channel_bits(impulse, (0, 2 * cfg.n_mux), model._standard_t0("msc 64qam", level))
                  for level in range(3)]
    assert [np.flatnonzero(bits).tolist() for bits in level_bits] == [[1], [2721], [3494]]


def test_forward_gather_fails_on_standard_frame():
    # Gathering coded bit j at channel bit Pi(j), or with t0 13 on every
    # level, does not recover a frame interleaved by the standard
    for name, cfg, cells, sdc, coded in standard_frames():
        modulation = cfg.sdc_modulation if sdc else cfg.msc_modulation
        for level, t0 in enumerate(model.BIT_INTERLEAVER_T0[(sdc, modulation)]):
            if t0 is None:
                continue
            forward = model._read_level_array(cfg, cells, level, sdc, gather=model._permutation)
            wrong = np.count_nonzero((forward < 0).astype(int) != np.array(coded[level]))
            assert wrong > len(coded[level]) // 4, (name, level, wrong)
            if t0 != 13:
                single = model._read_level_array(cfg, cells, level, sdc,
                                                 gather=lambda xin, t0: model._inverse_permutation(xin, 13))
                wrong = np.count_nonzero((single < 0).astype(int) != np.array(coded[level]))
                assert wrong > len(coded[level]) // 4, (name, level, wrong)


def test_inverse_gather_recovers_standard_frames():
    seen = set()
    for name, cfg, cells, sdc, coded in standard_frames():
        modulation = cfg.sdc_modulation if sdc else cfg.msc_modulation
        for level in range(len(coded)):
            softs = model.read_level(cfg, cells, level, sdc)
            assert len(softs) == len(coded[level]), (name, level)
            assert all(soft != 0 for soft in softs), (name, level)
            assert [int(soft < 0) for soft in softs] == coded[level], (name, level)
            seen.add((sdc, modulation, level))
    assert seen == {(sdc, modulation, level) for (sdc, modulation), levels in model.BIT_INTERLEAVER_T0.items()
                    for level in range(len(levels))}


def test_scatter_round_trip():
    for long_interleave in (False, True):
        cfg = model.Config.build(msc="16qam", n_mux=1111, long_interleave=long_interleave)
        mux_frames = [[(frame << 12) | index for index in range(cfg.n_mux)] for frame in range(7)]
        tx_frames = model.transmission_frames(cfg, mux_frames, filler=0xFFFF)
        assert len(tx_frames) == 7 + cfg.depth - 1
        recovered = model.scatter(cfg, tx_frames)
        assert recovered == dict(enumerate(mux_frames))
    order = model.permutation(cfg.n_mux, 5)
    assert tx_frames[6][3] == mux_frames[3][order[3]]
    assert tx_frames[6][10] == mux_frames[6][order[10]]
    assert tx_frames[1][4] == 0xFFFF


# ------------------------------------------------------------------------------
# Decoder rules
# ------------------------------------------------------------------------------

def test_decoder_words():
    bits = [1] + [0] * 63 + [1, 1, 0, 1]
    assert model.decoder_words(bits) == [(1 << 63, 64), (0b1101 << 60, 4)]


def test_all_erasures_decode_to_zero():
    period, mask = model.PUNCTURING["1/2"]
    level = model.LevelConfig(steps_a=100, steps_b=100, period_a=period, period_b=period,
                              mask_a=mask, mask_b=mask, tail=0xFFF)
    assert model.viterbi([], level) == [0] * 200
    assert model.viterbi([0] * 1000, level) == [0] * 200


def test_noisy_frame_matches_scalar_reference():
    rates_a = ("1/3", "2/3", "4/5")
    cfg = model.Config.build(msc="64qam", rates_a=rates_a, rates_b=("1/2", "3/4", "8/9"), n_mux=800,
                             n1=model.Config.fit_n1(rates_a, 120))
    channel = model.Channel(snr_db=13.0, seed=50, weight="random", erase=0.05)
    decoded, sent = msc_round_trip(cfg, 51, channel)
    assert len(decoded) == len(sent)
    assert decoded != sent

    random = np.random.default_rng(51)
    size_a, size_b = model.payload_sizes(cfg)
    cells = model.msc_mux_frame(cfg, random_bits(random, size_a), random_bits(random, size_b),
                                model.Channel(snr_db=13.0, seed=50, weight="random", erase=0.05))
    assert model.decode_msc(cfg, cells) == decoded
    for level in range(3):
        softs = model.read_level(cfg, cells, level)
        assert model.viterbi(softs, cfg.msc_levels[level]) == reference_viterbi(softs, cfg.msc_levels[level])


# ------------------------------------------------------------------------------
# Frame sequencing
# ------------------------------------------------------------------------------

def test_receiver_restart_and_framing():
    cfg = model.Config.build(msc="16qam", rates_b=("1/2", "2/3"), n_mux=300, sdc="qpsk",
                             sdc_rates=("1/2",), n_sdc=40, long_interleave=True)
    random = np.random.default_rng(60)
    size_a, size_b = model.payload_sizes(cfg)
    payloads = [random_bits(random, size_b) for _ in range(3)]
    mux_frames = [model.msc_mux_frame(cfg, [], payload) for payload in payloads]
    sdc_payload = random_bits(random, model.sdc_payload_size(cfg))
    sdc_cells = model.sdc_block(cfg, sdc_payload)

    receiver = model.Receiver(cfg)
    beats = []
    beats += model.cell_beats(model.MARKER_MSC, 0x1234)
    beats += [(0x55, 0)]
    for n, frame in enumerate(model.transmission_frames(cfg, mux_frames)):
        if n == 5:
            for cell in sdc_cells:
                beats += model.cell_beats(model.MARKER_SDC, cell)
        beats += model.cell_beats(model.MARKER_START, frame[0])
        for cell in frame[1:]:
            beats += model.cell_beats(model.MARKER_MSC, cell)
    beats += model.cell_beats(model.MARKER_MSC, 0x4321)
    for data, marker in beats:
        receiver.beat(data, marker)

    expected = []
    for index, payload in enumerate(payloads):
        expected += model.pack_bytes(payload, model.TAG_B)
        if index == 0:
            expected += model.pack_bytes(sdc_payload, model.TAG_SDC)
    assert receiver.output == expected
    assert receiver.decoded_frames == [0, 1, 2]
    assert receiver.counters() == {"FRAMES_DECODED": 3, "FRAMES_SKIPPED": 4, "CELLS_DROPPED": 3,
                                   "SDC_DECODED": 1, "SDC_SKIPPED": 0}


def test_receiver_incomplete_frame():
    cfg = model.Config.build(msc="16qam", rates_b=("1/2", "2/3"), n_mux=100, long_interleave=False)
    receiver = model.Receiver(cfg)
    random = np.random.default_rng(70)
    mux_frames = [model.msc_mux_frame(cfg, [], random_bits(random, model.payload_sizes(cfg)[1]))
                  for _ in range(3)]
    for n, frame in enumerate(model.transmission_frames(cfg, mux_frames)):
        cells = frame[:50] if n == 1 else frame
        receiver.cell(model.MARKER_START, cells[0])
        for cell in cells[1:]:
            receiver.cell(model.MARKER_MSC, cell)
    assert receiver.decoded_frames == [0, 2]
    assert receiver.frames_skipped == 1


# ------------------------------------------------------------------------------
# Plain run without pytest
# ------------------------------------------------------------------------------

if __name__ == "__main__":
    passed = failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
