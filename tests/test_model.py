import numpy as np
import pytest

from model import (FILTER, SYNC, Config, Receiver, check_bank_schedule, cordic_angle, fft_bins, filter_step,
                   filtered_deviation, new_state, output_order, point_of, postproc_branch, process_step, step_angle,
                   twiddle_full, twiddle_table)
from model.generator import SAMPLE_RATE, Channel, Generator, Host, deviation_units
from model.make_cases import CASES_DIR, WINDOW, build, cases, compare, write
from model.postproc import branch_soft, output_words
from model.receiver import (CHECK_CLIPPED, CORE_RELEASE, RESET_COUNTED, RESET_CUT, STATUS as STATUS_ADDRESS,
                            TIMED_READ, TIMED_RESET, TIMED_TUNER_RESET, TUNER_RELEASE, TUNER_RESET, WORD_CYCLE)
from model.single_cases import SINGLE_DIR, cases as single_cases, compare as single_compare
from model.postproc import HI, HR, LOWER, SUBCARRIERS, UPPER, VAR, is_reference, subcarrier


def test_bank_schedule_conflict_free_for_odd_latency():
    for latency in (3, 5, 7, 9):
        assert check_bank_schedule(latency) == []


def test_bank_schedule_detects_even_latency():
    assert check_bank_schedule(4)


def test_fft_against_numpy():
    random = np.random.default_rng(5)
    n = np.arange(2048)
    chirp = np.round(16000 * np.exp(2j * np.pi * (0.03 * n + 0.0001 * n * n)))
    inputs = [random.normal(0, scale, (2, 2048)).round() for scale in (30, 300, 3000, 8000)]
    inputs.append(np.array([chirp.real, chirp.imag]))
    for samples in inputs:
        samples = samples.astype(np.int64)
        re, im = fft_bins(samples[0], samples[1])
        ideal = np.fft.fft(samples[0] + 1j * samples[1]) / 2048
        error = np.concatenate([re - ideal.real, im - ideal.imag])
        assert np.abs(error).max() <= 4
        assert np.sqrt(np.mean(error ** 2)) <= 0.75


def test_twiddle_table_within_two_lsb():
    cos, sin = twiddle_table()
    angle = 2 * np.pi * np.arange(512) / 2048
    assert np.abs(cos - np.round(32767 * np.cos(angle))).max() <= 2
    assert np.abs(sin - np.round(32767 * np.sin(angle))).max() <= 2
    cos, sin = twiddle_full(np.arange(2048))
    angle = 2 * np.pi * np.arange(2048) / 2048
    assert np.abs(cos - np.round(32767 * np.cos(angle))).max() <= 2
    assert np.abs(sin - np.round(32767 * np.sin(angle))).max() <= 2


def test_cordic_against_atan2():
    random = np.random.default_rng(6)
    angle = random.uniform(-np.pi, np.pi, 100000)
    for low, bound in ((4096, 10), (16384, 5)):
        magnitude = random.uniform(low, 32000, angle.size)
        zr = np.round(magnitude * np.cos(angle)).astype(np.int64)
        zi = np.round(magnitude * np.sin(angle)).astype(np.int64)
        error = (cordic_angle(zr, zi) - np.arctan2(zi, zr) * 65536 / (2 * np.pi) + 32768) % 65536 - 32768
        assert np.abs(error).max() <= bound


def test_step_angle_of_a_tone():
    n = np.arange(4000)
    for step in (0.01, 0.05, -0.12, 0.49):
        x = np.round(20000 * np.exp(2j * np.pi * step * n))
        xr, xi = x.real.astype(np.int64), x.imag.astype(np.int64)
        angle = step_angle(xr[1:], xi[1:], xr[:-1], xi[:-1])
        assert np.abs(angle - step * 65536).max() <= 10
    assert step_angle(0, 0, 0, 0) == 0
    assert step_angle(1000, 0, 0, 0) == 0


def test_filter_has_unit_gain_and_wraps_its_steps():
    assert len(FILTER) == 23 and sum(FILTER) == 1 << 15 and tuple(reversed(FILTER)) == tuple(FILTER)
    for step in (0, 1, -1, 6164, -6373, 32767, -32768):
        assert filtered_deviation([step] * 23) == abs(step)
    assert [filter_step(a) for a in (32767, 32768, -32768, -32769, 40000)] == [32767, -32768, -32768, 32767, -25536]
    impulse = [0] * 23
    impulse[11] = 1 << 15
    assert filtered_deviation(impulse) == FILTER[11]


def fm_tone_pairs(frequency, deviation_hz, pairs, amplitude=12000.0, phase=0.3):
    n = np.arange(pairs)
    instantaneous = deviation_hz * np.cos(2 * np.pi * frequency * n / SAMPLE_RATE + phase)
    x = amplitude * np.exp(2j * np.pi * np.cumsum(instantaneous) / SAMPLE_RATE)
    columns = [np.round(x.real), np.round(x.imag)] * 2
    return np.stack(columns, axis=1).astype(np.int64)


def test_host_tone_reads_through_the_filter():
    # flat to 53 kHz, so that the stereo multiplex passes, and down to 2% from 125 kHz
    expected = deviation_units(70e3)
    for frequency in (900.0, 7500.0, 15000.0, 38000.0, 53000.0, 80000.0, 125000.0, 150000.0):
        pairs = fm_tone_pairs(frequency, 70e3, 3 * 2160)
        symbols = Receiver(process=False).run(pairs)
        assert len(symbols) == 3
        gain = abs(sum(c * np.exp(-2j * np.pi * frequency / SAMPLE_RATE * k) for k, c in enumerate(FILTER))) / (1 << 15)
        for symbol in symbols[1:]:
            assert symbol.dev[0] == symbol.dev[1]
            assert abs(symbol.dev[0] - gain * expected) <= 0.003 * expected
            if frequency <= 53000.0:
                assert 0.985 * expected <= symbol.dev[0] <= 1.003 * expected


def filter_peak(pairs, first, last):
    """Peak of branch A's filter outputs over pairs first to last, with the measurement cleared before pair first."""
    x = pairs[first:last + 1, 0] + 1j * pairs[first:last + 1, 1]
    previous = np.concatenate([[0], x[:-1]])
    steps = step_angle(x.real.astype(np.int64), x.imag.astype(np.int64), previous.real.astype(np.int64),
                       previous.imag.astype(np.int64))
    steps = [filter_step(a) for a in steps]
    return max(filtered_deviation(steps[k - 22:k + 1][::-1]) for k in range(22, len(steps)))


def test_restart_clears_previous_samples_fill_and_peaks():
    pairs = fm_tone_pairs(1000.0, 60e3, 3 * 2160)
    # a half turn at the release, which the clear of the previous samples must hide
    pairs[3300:, :] = -pairs[3300:, :]
    events = [(3000, TUNER_RESET, 0, 0), (3300, TUNER_RELEASE, 0, 0)]
    symbols = Receiver(process=False).run(pairs, events)
    assert [s.boundary_pair for s in symbols] == [2159, 3300 + 2159]
    assert symbols[0].dev[0] == filter_peak(pairs, 0, 2159)
    assert symbols[1].dev[0] == filter_peak(pairs, 3300, 3300 + 2159)
    assert abs(symbols[1].dev[0] - deviation_units(60e3)) <= 0.002 * deviation_units(60e3)


def test_restart_after_a_boundary_pair_leaves_that_boundary():
    generator = Generator(seed=31, host=Host(peak_deviation=50e3))
    pairs = generator.pairs(5 * 2160)
    plain = Receiver().run(pairs, [write(3000, WINDOW, 3)])
    assert [s.skipped for s in plain] == [False, False, True, False]
    skipped = plain[2].boundary_pair
    for boundary, count in ((4319, 2), (skipped, 3)):
        events = [write(3000, WINDOW, 3), (boundary, TIMED_TUNER_RESET, 0x01, 30),
                  (boundary + 21, TUNER_RELEASE, 0, 0)]
        receiver = Receiver()
        symbols = receiver.run(pairs, events)
        for ours, theirs in zip(symbols[:count], plain[:count]):
            assert (ours.words, ours.dev, ours.flags, ours.count) == (theirs.words, theirs.dev, theirs.flags, theirs.count)
        # the next symbol starts at the release and is never a skipped one
        assert symbols[count].first_pair == boundary + 21 and not symbols[count].skipped
        assert symbols[count].count == count and receiver.timing_lost == 1
        assert receiver.skipped_status == int(symbols[count - 1].skipped)


def test_cancelled_skip_keeps_the_turned_estimates(monkeypatch):
    generator = Generator(seed=31, host=Host(peak_deviation=50e3))
    pairs = generator.pairs(5 * 2160)
    move = [write(3000, WINDOW, 16)]
    plain = Receiver().run(pairs, move)
    assert [s.skipped for s in plain] == [False, False, True, False]

    # skipped is set at the skipped symbol's own boundary, not where the move is latched
    latched = Receiver(process=False)
    latched.run(pairs[:4330], move)
    assert latched.skipped_status == 0
    skipped = Receiver(process=False)
    skipped.run(pairs[:6500], move)
    assert skipped.skipped_status == 1

    # a release 17 pairs after the boundary captures the next symbol with the window moved by 16
    events = move + [(4319, TIMED_TUNER_RESET, 0x01, 30), (4336, TUNER_RELEASE, 0, 0)]
    receiver = Receiver()
    symbols = receiver.run(pairs, events)
    for ours, theirs in zip(symbols[:2], plain[:2]):
        assert (ours.words, ours.dev, ours.flags, ours.count, ours.move) == \
            (theirs.words, theirs.dev, theirs.flags, theirs.count, theirs.move)
    following = symbols[2]
    assert (following.first_pair, following.boundary_pair, following.count) == (4336, plain[2].boundary_pair, 2)
    assert not following.skipped and receiver.skipped_status == 0
    signs = np.array(generator.expected_signs(following.boundary_pair - 2047, output_order(14)))
    assert np.all(np.sign(following.words) == signs)

    # without the turn the soft bits differ
    monkeypatch.setattr("model.receiver.rotate_estimates", lambda state, move: None)
    unturned = Receiver().run(pairs, events)[2]
    assert np.mean(np.sign(unturned.words) == signs) < 0.95


def test_host_peaks_of_the_deviation_cases():
    peaks = {case.name: round(deviation_units(case.generator.largest_deviation(2160 * case.symbols)))
             for case in cases() if case.name in ("deviation", "stereo")}
    assert peaks == {"deviation": 6164, "stereo": 6373}


def test_soft_bit_signs_on_clean_channel():
    generator = Generator(seed=21, host=Host(peak_deviation=10e3),
                          channels=(Channel(gain=0.9 * np.exp(0.4j), echo=0.2, noise=0.0),
                                    Channel(gain=0.7 * np.exp(-1.9j), noise=0.0)))
    symbols = Receiver().run(generator.pairs(3 * 2160))
    assert len(symbols) == 3
    for symbol in symbols:
        words = np.array(symbol.words)
        signs = np.array(generator.expected_signs(symbol.boundary_pair - 2047, output_order(14)))
        assert np.all(np.sign(words) == signs)


def test_erasure_under_strong_spillover():
    case = next(c for c in cases() if c.name == "erasure")
    _, _, symbols, _ = build(case)
    last = symbols[-1]
    order = output_order(last.config.partitions)
    erased = np.all(np.array(last.words).reshape(-1, 2) == 0, axis=1)
    distance = np.array([u for _, u in order])
    assert np.all(erased[(distance >= 57) & (distance < 114)])
    assert not np.any(erased[distance >= 190])


def partition_bins(h_true, values):
    points_r = np.zeros(2048, dtype=np.int64)
    points_i = np.zeros(2048, dtype=np.int64)
    for (side, u), h in h_true.items():
        y = h * values[(side, u)]
        point = point_of(side, u)
        points_r[point], points_i[point] = int(round(y.real)), int(round(y.imag))
    return points_r, points_i


def symbol_values(random, reference):
    values = {}
    for side in (LOWER, UPPER):
        for u in range(SUBCARRIERS):
            if is_reference(u):
                values[(side, u)] = reference
            else:
                values[(side, u)] = (random.choice([-1, 1]) + 1j * random.choice([-1, 1])) / np.sqrt(2)
    return values


def soft_sign_agreement(steps, values):
    agree = []
    for step in steps:
        if not step.reference:
            x = values[(step.side, step.u)]
            agree.append(np.sign(step.soft[0]) == np.sign(x.real) and np.sign(step.soft[1]) == np.sign(x.imag))
    return np.mean(agree)


def test_inverted_estimate_recovers_at_sync_position():
    random = np.random.default_rng(7)
    config = Config(spill_gain=0)
    h_true = {(side, u): 50 * np.exp(1j * (0.7 + 0.01 * subcarrier(side, u)))
              for side in (LOWER, UPPER) for u in range(SUBCARRIERS)}
    state = new_state()
    for (side, u), h in h_true.items():
        state[side, u, HR], state[side, u, HI] = -int(round(h.real)), -int(round(h.imag))
        state[side, u, VAR] = 4
    for block_pos, expected in ((12, 0.0), (13, 0.0), (5, 1.0), (14, 1.0)):
        values = symbol_values(random, SYNC[block_pos] if block_pos < len(SYNC) else random.choice([-1, 1]))
        points_r, points_i = partition_bins(h_true, values)
        steps = postproc_branch(points_r, points_i, state, config, 0, block_pos)
        assert soft_sign_agreement(steps, values) == expected


def test_variance_does_not_absorb_steady_spillover():
    random = np.random.default_rng(8)
    u = 5
    config = Config(spill_gain=20, spill_range=280 + u + 1, erase_ratio=0x40)
    h = (10, 0)
    word = (10, 0, 1024, 20)
    erased = []
    for symbol in range(400):
        x = (random.choice([-1, 1]) + 1j * random.choice([-1, 1])) / np.sqrt(2)
        noise = (random.standard_normal() + 1j * random.standard_normal()) / np.sqrt(2)
        spill = np.sqrt(20) * np.exp(2j * np.pi * random.uniform())
        y = 10 * x + noise + spill
        step = process_step(UPPER, u, (int(round(y.real)), int(round(y.imag))), word, h, config, 0)
        assert step.target == 20
        word = (step.h_new[0], step.h_new[1], step.v_new, step.s_new)
        erased.append(step.erased)
    assert all(erased[150:])
    assert word[2] < 8


def test_case_files_match_a_fresh_generation():
    assert compare(CASES_DIR) == []


def test_single_tuner_soft_bit_signs_on_clean_channel():
    generator = Generator(seed=22, host=Host(peak_deviation=10e3),
                          channels=(Channel(gain=0.9 * np.exp(0.4j), echo=0.2, noise=0.0),))
    pairs = np.hstack([generator.pairs(3 * 2160), np.zeros((3 * 2160, 2), dtype=np.int64)])
    symbols = Receiver(branches=1).run(pairs)
    assert len(symbols) == 3
    for symbol in symbols:
        words = np.array(symbol.words)
        signs = np.array(generator.expected_signs(symbol.boundary_pair - 2047, output_order(14)))
        assert np.all(np.sign(words) == signs)
        assert symbol.dev[1] == 0


def test_single_tuner_sends_branch_a_alone():
    case = next(c for c in cases() if c.name == "workload")
    pairs, events, _, _ = build(case)
    two = Receiver(keep_detail=True).run(pairs, events)
    one = Receiver(keep_detail=True, branches=1).run(pairs, events)
    assert [s.boundary_pair for s in one] == [s.boundary_pair for s in two]
    for a, b in zip(one, two):
        steps_a = b.detail["steps"][0]
        assert a.words == output_words(branch_soft(steps_a), 14)
        assert a.dev == (b.dev[0], 0)
        limited = [i for i, step in enumerate(steps_a) if any(step.limited)]
        assert a.clip_cycles == [WORD_CYCLE + 2 * i for i in limited]
    assert Receiver(branches=1).registers[0x00] == 0x1B1C
    assert Receiver().registers[0x00] == 0x1B0C


def test_single_tuner_timed_core_reset_cuts_later_words():
    case = next(c for c in single_cases() if c.name == "clipped")
    pairs, events, symbols, _ = build(case)
    first = symbols[0].clip_cycles[0]
    base = [e for e in case.events if e[0] < symbols[0].boundary_pair + 100 and e[1] != TIMED_READ]
    base += [(symbols[0].boundary_pair + 160, CORE_RELEASE, 0, 0),
             (symbols[0].boundary_pair + 180, CHECK_CLIPPED, STATUS_ADDRESS, 0)]
    outcomes = {}
    for offset in (-RESET_CUT, -RESET_COUNTED):
        timed = (symbols[0].boundary_pair, TIMED_RESET, 0x01, first + offset)
        receiver = Receiver(branches=1)
        receiver.run(pairs[:symbols[0].boundary_pair + 400], sorted(base + [timed], key=lambda e: e[0]))
        outcomes[offset] = receiver.expected[base[-1]]
    assert outcomes == {-RESET_CUT: 0, -RESET_COUNTED: 1}
    too_close = (symbols[0].boundary_pair, TIMED_RESET, 0x01, first - RESET_COUNTED - 1)
    with pytest.raises(ValueError):
        Receiver(branches=1).run(pairs[:symbols[0].boundary_pair + 400], sorted(base + [too_close],
                                                                                 key=lambda e: e[0]))


def test_single_tuner_case_files_match_a_fresh_generation():
    assert single_compare(SINGLE_DIR) == []
