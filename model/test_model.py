"""Checks of the reference model against floating point and the published tables."""

import math
import random

import numpy as np
import pytest

import felg_model as fm


def random_bins(points, seed, amplitude=22000, used=None):
    rng = random.Random(seed)
    used = used or points * 600 // 1024
    bins_i = np.zeros(points, dtype=np.int64)
    bins_q = np.zeros(points, dtype=np.int64)
    for k in list(range(1, used // 2 + 1)) + list(range(points - used // 2, points)):
        bins_i[k] = rng.choice((-amplitude, amplitude))
        bins_q[k] = rng.choice((-amplitude, amplitude))
    return bins_i, bins_q


def ifft_error(points, seed, table=None, scale=fm.SCALE_ALL):
    bins_i, bins_q = random_bins(points, seed)
    x_i, x_q = fm.ifft(bins_i, bins_q, scale, table)
    stages = points.bit_length() - 1
    halvings = bin(scale & ((1 << stages) - 1)).count("1")
    reference = np.fft.ifft(bins_i + 1j * bins_q) * points / 2 ** halvings
    return max(np.max(np.abs(x_i - reference.real)), np.max(np.abs(x_q - reference.imag)))


# constant tables

def test_published_tables():
    for window, values in fm.RISE_PUBLISHED.items():
        assert fm._rise_table(window) == values
    assert fm._atan_table() == fm.ATAN_PUBLISHED
    for coeffs in fm.HALF_BAND:
        assert sum(coeffs) == 16384


def test_twiddle_entries():
    assert (fm.TWIDDLE_COS[0], fm.TWIDDLE_SIN[0]) == (32767, 0)
    assert (fm.TWIDDLE_COS[256], fm.TWIDDLE_SIN[256]) == (23170, 23170)
    assert (fm.TWIDDLE_COS[511], fm.TWIDDLE_SIN[511]) == (101, 32767)
    assert fm.twiddle_words()[256] == 0x5A825A82
    assert fm.twiddle_from_words(fm.twiddle_words()) == (fm.TWIDDLE_COS, fm.TWIDDLE_SIN)


def test_table_values_clear_of_ties():
    # Python's round resolves exact ties to even, so a value near .5 could round
    # differently on another libm. Every table value must be well clear of a tie.
    for k in range(fm.TWIDDLE_ENTRIES):
        for value in (32767 * math.cos(2 * math.pi * k / 2048), 32767 * math.sin(2 * math.pi * k / 2048)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6
    for window in (4, 8, 16):
        for t in range(window):
            value = 32768 * 0.5 * (1 - math.cos(math.pi * (t + 0.5) / window))
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_upper_twiddles():
    for k in (0, 1, 300, 511):
        w_re, w_im = fm.twiddle(np.array([k + 512]))
        assert (w_re[0], w_im[0]) == (-fm.TWIDDLE_SIN[k], fm.TWIDDLE_COS[k])
        exact = 32767 * np.exp(2j * np.pi * (k + 512) / 2048)
        assert abs(w_re[0] - exact.real) <= 0.5 and abs(w_im[0] - exact.imag) <= 0.5


# symbol timing

def test_prefix_pattern_fills_half_millisecond():
    for mode, periods in ((fm.MODE_LTE_NORMAL, 7), (fm.MODE_LTE_EXTENDED, 6), (fm.MODE_NR_30K, 14)):
        samples = sum(fm.prefix_length(mode, n) + fm.FFT_SIZE[mode] for n in range(periods))
        assert samples == 15360
    assert [fm.prefix_length(fm.MODE_NR_30K, n) for n in (0, 1, 13, 14)] == [88, 72, 72, 88]


def test_slot_cfg_reset_value():
    cfg = fm.decode_slot_cfg(fm.SLOT_CFG_RESET)
    assert cfg == {"mode": 0, "points": 2048, "window": 8, "scale": 0x7FF}
    assert fm.slot_cfg_value(fm.MODE_LTE_NORMAL, 8) == fm.SLOT_CFG_RESET
    with pytest.raises(ValueError):
        fm.decode_slot_cfg(3)


# input packing

def test_beat_packing():
    bins_i, bins_q = random_bins(1024, 5)
    beats = fm.beats_from_bins(bins_i, bins_q)
    assert len(beats) == 512
    words = fm.pack_beats(beats)
    assert len(words) == 128
    lane_i, lane_q = fm.bank_lanes(words)
    assert np.array_equal(lane_i, bins_i) and np.array_equal(lane_q, bins_q)
    assert fm.bank_words(lane_i, lane_q) == words

    beat = (0x8000 << 48) | (0x7FFF << 32) | (0x0001 << 16) | 0xFFFF
    i, q = fm.bank_lanes(fm.pack_beats([beat, 0, 0, 0]))
    assert list(i[:2]) == [-1, 32767] and list(q[:2]) == [1, -32768]


# transform

@pytest.mark.parametrize("points", [1024, 2048])
def test_ifft_against_inverse_dft(points):
    for seed in range(3):
        assert ifft_error(points, seed) <= 4


def test_ifft_unscaled_last_stage():
    assert ifft_error(2048, 7, scale=0x3FF) <= 8


def test_ifft_bank_order():
    bins_i, bins_q = random_bins(1024, 11)
    bank = fm.ifft_in_place(bins_i, bins_q)
    x = fm.ifft(bins_i, bins_q)
    for p in (0, 1, 2, 511, 1023):
        t = fm.bitrev(p, 10)
        assert (bank[0][p], bank[1][p]) == (x[0][t], x[1][t])


def test_ifft_single_bin():
    # Bin 1 at 16,384 gives a tone of amplitude 16 at 1,024 points. Rounding half
    # up in every stage leaves a small positive bias, hence the 1.5 LSB.
    bins_i = np.zeros(1024, dtype=np.int64)
    bins_q = np.zeros(1024, dtype=np.int64)
    bins_i[1] = 16384
    x_i, x_q = fm.ifft(bins_i, bins_q)
    t = np.arange(1024)
    assert np.max(np.abs(x_i - 16 * np.cos(2 * np.pi * t / 1024))) <= 1.5
    assert np.max(np.abs(x_q - 16 * np.sin(2 * np.pi * t / 1024))) <= 1.5


def test_flipped_twiddle_sign_is_caught():
    bad_table = (fm.TWIDDLE_COS, tuple(-s for s in fm.TWIDDLE_SIN))
    assert ifft_error(1024, 0, table=bad_table) > 100


def test_no_saturation_at_vector_level():
    events = {}
    for points in (1024, 2048):
        bins_i, bins_q = random_bins(points, 3)
        fm.ifft(bins_i, bins_q, events=events)
    assert events["ifft"] == 0


def test_saturation_is_counted():
    events = {}
    bins_i = np.full(1024, 32767, dtype=np.int64)
    bins_q = np.zeros(1024, dtype=np.int64)
    fm.ifft(bins_i, bins_q, scale=0, events=events)
    assert events["ifft"] > 0


def test_product_clamps_are_counted_apart():
    events = {}
    bins_i = np.zeros(1024, dtype=np.int64)
    bins_q = np.zeros(1024, dtype=np.int64)
    bins_i[37] = 24000
    bins_q[37] = 24000
    fm.ifft(bins_i, bins_q, scale=0x200, events=events)
    assert events["product low"] >= 20
    assert events["product high"] >= 20


def test_weak_clipping_scenario_is_refused(monkeypatch):
    import gen_vectors as gv
    entry = dict(gv.SCENARIOS["product_clip"][0], tone=(37, 20000, 20000))
    monkeypatch.setitem(gv.SCENARIOS, "product_clip", [entry])
    symbols, chain, events = gv.build_run("product_clip", entry)
    with pytest.raises(SystemExit, match="products clamp 0 times low"):
        gv.check_levels("product_clip", [entry], [chain], [events])


# prefix and window

@pytest.mark.parametrize("window", [4, 8, 16])
def test_window_sums(window):
    rise = np.array(fm.RISE[window])
    assert np.all(rise + rise[::-1] == 32768)

    # A constant symbol played twice must stay constant across the boundary.
    x = (np.full(1024, 12345, dtype=np.int64), np.full(1024, -4321, dtype=np.int64))
    p_i, p_q = fm.playout([x, x], [0, 1], fm.MODE_NR_30K, window)
    second = 88 + 1024
    assert np.all(np.abs(p_i[second:second + window] - 12345) <= 1)
    assert np.all(np.abs(p_q[second:second + window] + 4321) <= 1)


def test_prefix_and_tail():
    rng = np.random.default_rng(2)
    x = [(rng.integers(-3000, 3000, 1024), rng.integers(-3000, 3000, 1024)) for _ in range(2)]
    window = 8
    p_i, _ = fm.playout(x, [0, None, 1], fm.MODE_NR_30K, window, disable=True)
    rise = np.array(fm.RISE[window])

    # first period: rise against a zero tail, then the prefix copy
    assert np.array_equal(p_i[:window], (x[0][0][-88:-80] * rise + 2 ** 14) >> 15)
    assert np.array_equal(p_i[window:88], x[0][0][-80:])
    assert np.array_equal(p_i[88:88 + 1024], x[0][0])

    # underrun period: only the fall of the last suffix
    start = 1112
    fall = (x[0][0][:window] * (32768 - rise) + 2 ** 14) >> 15
    assert np.array_equal(p_i[start:start + window], fall)
    assert not np.any(p_i[start + window:start + 1096])

    # period after the underrun has no tail; drain ends in zeros
    start += 1096
    assert np.array_equal(p_i[start:start + window], (x[1][0][-72:-64] * rise + 2 ** 14) >> 15)
    end = start + 1096
    assert len(p_i) == end + window + fm.DRAIN_ZEROS
    assert np.array_equal(p_i[end:end + window], (x[1][0][:window] * (32768 - rise) + 2 ** 14) >> 15)
    assert not np.any(p_i[end + window:])


def test_no_window():
    x = [(np.arange(1024), -np.arange(1024))]
    p_i, p_q = fm.playout(x, [0], fm.MODE_NR_30K, 0, disable=True)
    assert np.array_equal(p_i[:88], np.arange(1024 - 88, 1024))
    assert len(p_i) == 1112 + fm.DRAIN_ZEROS


# interpolators

def test_interpolator_dc_gain():
    p = (np.full(64, 1000), np.full(64, -32768))
    v3 = fm.interpolate(p)
    assert len(v3[0]) == 512
    assert np.all(v3[0][200:] == 1000) and np.all(v3[1][200:] == -32768)


def test_interpolator_causality():
    p = (np.zeros(16, dtype=np.int64), np.zeros(16, dtype=np.int64))
    p[0][5] = 20000
    v3 = fm.interpolate(p)
    assert not np.any(v3[0][:40]) and np.any(v3[0][40:48])


@pytest.mark.parametrize("stage, rate_in", [(0, 30.72), (1, 61.44), (2, 122.88)])
def test_image_rejection(stage, rate_in):
    coeffs = fm.HALF_BAND[stage]
    f = np.linspace(0, 9, 901)

    def response(freq):
        return 1 + sum(2 * a / 32768 * np.cos(np.pi * freq * (2 * i + 1) / rate_in)
                       for i, a in enumerate(coeffs))

    passband = response(f)
    image = np.maximum(np.abs(response(rate_in - f)), 1e-12)
    assert np.max(np.abs(20 * np.log10(passband / 2))) < 0.01
    assert np.min(20 * np.log10(passband / image)) > 77


def test_interpolated_tone_image():
    # A 5 MHz tone through the bit-exact chain. Every image and the rounding
    # noise must stay 77 dB below it.
    m = np.arange(4096)
    tone = np.round(20000 * np.exp(2j * np.pi * 5 / 30.72 * m))
    v3 = fm.interpolate((tone.real.astype(np.int64), tone.imag.astype(np.int64)))
    settled = (v3[0][1024:] + 1j * v3[1][1024:]) * np.blackman(len(v3[0]) - 1024)
    spectrum = np.abs(np.fft.fft(settled))
    freq = np.fft.fftfreq(len(settled), 1 / 245.76)
    level = 20 * np.log10(spectrum / spectrum.max())
    outside = np.abs(freq - 5) > 1
    assert np.max(level[outside]) < -77


# rotator

def test_cordic_against_float():
    rng = np.random.default_rng(4)
    i = rng.integers(-32768, 32768, 20000)
    q = rng.integers(-32768, 32768, 20000)
    phi = rng.integers(0, 2 ** 32, 20000)
    r_i, r_q = fm.cordic(i, q, phi)
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in range(16))
    exact = gain * (i + 1j * q) * np.exp(2j * np.pi * phi / 2 ** 32)
    assert abs(gain - 1.6468) < 1e-4
    assert np.max(np.abs(r_i - exact.real)) <= 8 and np.max(np.abs(r_q - exact.imag)) <= 8

    # The rounded arctangent table leaves up to about 8 units of 2^-18 turn.
    big = np.abs(exact) > 20000
    angle_error = np.angle((r_i + 1j * r_q)[big] / exact[big])
    assert np.max(np.abs(angle_error)) < 2 * math.pi * 2 ** -15
    magnitude = np.abs(r_i + 1j * r_q)[big] / np.abs(i + 1j * q)[big]
    assert np.max(np.abs(magnitude - gain)) < 2e-4


def test_cordic_quadrants():
    for quarter, expect in ((0, (1000, 0)), (1, (0, 1000)), (2, (-1000, 0)), (3, (0, -1000))):
        r_i, r_q = fm.cordic([1000], [0], [quarter << 30])
        assert abs(r_i[0] - 1646.8 * expect[0] / 1000) <= 2 and abs(r_q[0] - 1646.8 * expect[1] / 1000) <= 2


def test_nco_phase():
    phi = fm.nco_phases(5, -1)
    assert list(phi) == [0, 0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFD, 0xFFFFFFFC]
    phi = fm.nco_phases(4, [5, 7, 9, 11])
    assert list(phi) == [0, 5, 12, 21]


# crossbar and converter side

def test_crossbar_rule():
    samples = [(np.array([100000, -131072]), np.array([1, -1])),
               (np.array([100000, -131072]), np.array([0, 0]))]
    gains = [0x4000_4000, 0x0000_4000]
    (i0, q0), (i1, q1) = fm.crossbar(samples, gains, [3, 1])
    assert list(i0) == [32767, -32768] and list(q0) == [1, -1]
    assert list(i1) == [32767, -32768] and list(q1) == [1, -1]
    (i0, _), (i1, _) = fm.crossbar([(np.array([16384]), np.array([0]))], [0x26DD_26DD], [2])
    assert i0[0] == 0 and i1[0] == (16384 * 0x26DD + 2 ** 13) >> 14


def test_fifo_entry_and_lanes():
    assert fm.fifo_entry(1, 2, 3, -1) == 0xFFFF_0003_0002_0001
    bits = fm.serialize(0x1234, -2)
    assert bits == [(0x12, 1, 1), (0x34, 1, 0), (0xFF, 0, 1), (0xFE, 0, 0)]


def test_unity_chain_at_zero_frequency():
    rng = np.random.default_rng(6)
    v3 = (rng.integers(-20000, 20000, 4000), rng.integers(-20000, 20000, 4000))
    r = fm.rotate(v3, 0)
    (i0, q0), _ = fm.antenna_streams([{"r": r, "start_frame": 0, "route": 1, "gain": fm.GAIN_RESET}], 4000)
    assert np.max(np.abs(i0 - v3[0])) <= 3 and np.max(np.abs(q0 - v3[1])) <= 3


def test_antenna_alignment():
    r = (np.array([1000, -2000]), np.array([0, 0]))
    slots = [{"r": r, "start_frame": 3, "route": 1, "gain": 0x4000_4000}]
    (i0, _), (i1, _) = fm.antenna_streams(slots, 6)
    assert list(i0) == [0, 0, 0, 1000, -2000, 0]
    assert not np.any(i1)


def test_slot_chain_frames():
    bins = random_bins(1024, 9)
    beats = fm.beats_from_bins(*bins)
    cfg = fm.slot_cfg_value(fm.MODE_NR_30K, 8)
    events = {}
    chain = fm.slot_chain(cfg, [beats, beats], [0, 1], 0x0800_0000, disable=True, events=events)
    assert len(chain["p"][0]) == 1112 + 1096 + 8 + 32
    assert len(chain["r"][0]) == 8 * len(chain["p"][0])
    assert not np.any(chain["r"][0][-16 * 8:])
    assert np.any(chain["r"][0])
    assert all(count == 0 for count in events.values())


def test_slot_chain_against_float():
    # Floating-point chain built from numpy's inverse DFT and exact products.
    points = 1024
    window = 16
    freq = 0x1234_5678
    plan = [0, 1]
    bins = [random_bins(points, seed) for seed in (21, 22)]
    cfg = fm.slot_cfg_value(fm.MODE_NR_30K, window)
    chain = fm.slot_chain(cfg, [fm.beats_from_bins(*b) for b in bins], plan, freq, disable=True)

    rise = np.array(fm.RISE[window]) / 32768
    tail = np.zeros(window)
    stream = []
    for period, index in enumerate(plan):
        x = np.fft.ifft(bins[index][0] + 1j * bins[index][1])
        prefix = fm.prefix_length(fm.MODE_NR_30K, period)
        e = x[(np.arange(prefix + points + window) - prefix) % points]
        y = e[:prefix + points].copy()
        y[:window] = y[:window] * rise + tail * (1 - rise)
        tail = e[prefix + points:]
        stream.append(y)
    stream.append(np.concatenate([tail * (1 - rise), np.zeros(fm.DRAIN_ZEROS)]))
    u = np.concatenate(stream)

    for coeffs in fm.HALF_BAND:
        taps = len(coeffs)
        padded = np.concatenate([np.zeros(2 * taps), u])
        count = len(u)
        v = np.zeros(2 * count, dtype=complex)
        v[1::2] = padded[taps + 1:taps + 1 + count]
        for i, a in enumerate(coeffs):
            v[0::2] += a / 32768 * (padded[taps + 1 + i:taps + 1 + i + count] + padded[taps - i:taps - i + count])
        u = v

    k = np.arange(len(u))
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    exact = gain * u * np.exp(2j * np.pi * ((k * freq) % 2 ** 32) / 2 ** 32)
    r = chain["r"][0] + 1j * chain["r"][1]
    assert np.max(np.abs(exact)) > 2000
    assert np.max(np.abs(r - exact)) < 12
