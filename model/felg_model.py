"""Bit-exact model of the transmit chain (Felgueiras-MCM plan, section Arithmetic)."""

import math

import numpy as np

# slot modes and sizes
MODE_LTE_NORMAL = 0
MODE_LTE_EXTENDED = 1
MODE_NR_30K = 2

FFT_SIZE = {MODE_LTE_NORMAL: 2048, MODE_LTE_EXTENDED: 2048, MODE_NR_30K: 1024}
WINDOW_LENGTH = (0, 4, 8, 16)

SLOT_CFG_RESET = 0x07FF0008
GAIN_RESET = 0x26DD26DD
SCALE_ALL = 0x7FF
DRAIN_ZEROS = 32
TWIDDLE_ENTRIES = 512
TABLE_POINTS = 2048

# published constants
RISE_PUBLISHED = {
    4: (1247, 10114, 22654, 31521),
    8: (315, 2761, 7282, 13188, 19580, 25486, 30007, 32453),
    16: (79, 705, 1935, 3719, 5990, 8661, 11628, 14778, 17990, 21140, 24107,
         26778, 29049, 30833, 32063, 32689),
}
ATAN_PUBLISHED = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41,
                  20, 10, 5, 3, 1)
HALF_BAND = (
    (20356, -5559, 2205, -809, 230, -39),
    (19381, -3486, 489),
    (18503, -2119),
)


# integer helpers

def sat16(x):
    return np.clip(x, -32768, 32767)


def rs(x, shift):
    return (x + 1) >> 1 if shift else x


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(x, events, name):
    y = sat16(x)
    if events is not None:
        events[name] = events.get(name, 0) + int(np.count_nonzero(y != x))
    return y


def _clamp_product(x, events):
    """Saturates a twiddle product, counting low and high clamps apart."""
    if events is not None:
        events["product low"] = events.get("product low", 0) + int(np.count_nonzero(x < -32768))
        events["product high"] = events.get("product high", 0) + int(np.count_nonzero(x > 32767))
    return sat16(x)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# constant tables

def _twiddle_table():
    angles = [2 * math.pi * k / TABLE_POINTS for k in range(TWIDDLE_ENTRIES)]
    cos = tuple(round(32767 * math.cos(angle)) for angle in angles)
    sin = tuple(round(32767 * math.sin(angle)) for angle in angles)
    return cos, sin


def _rise_table(window):
    return tuple(round(32768 * 0.5 * (1 - math.cos(math.pi * (t + 0.5) / window)))
                 for t in range(window))


def _atan_table():
    return tuple(round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(16))


TWIDDLE_COS, TWIDDLE_SIN = _twiddle_table()
RISE = {window: _rise_table(window) for window in WINDOW_LENGTH if window}
ATAN = _atan_table()

assert RISE == RISE_PUBLISHED
assert ATAN == ATAN_PUBLISHED
assert all(sum(coeffs) == 16384 for coeffs in HALF_BAND)


def twiddle_words(table=None):
    cos, sin = table or (TWIDDLE_COS, TWIDDLE_SIN)
    return [((s & 0xFFFF) << 16) | (c & 0xFFFF) for c, s in zip(cos, sin)]


def twiddle_from_words(words):
    cos = tuple(to_signed(word, 16) for word in words)
    sin = tuple(to_signed(word >> 16, 16) for word in words)
    return cos, sin


def twiddle(k, table=None):
    """W^k for k = 0 to 1,023 as (real, imaginary) arrays."""
    cos, sin = table or (TWIDDLE_COS, TWIDDLE_SIN)
    cos = np.asarray(cos, dtype=np.int64)
    sin = np.asarray(sin, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    entry = k & (TWIDDLE_ENTRIES - 1)
    upper = k >= TWIDDLE_ENTRIES
    return np.where(upper, -sin[entry], cos[entry]), np.where(upper, cos[entry], sin[entry])


# configuration and symbol timing

def decode_slot_cfg(value):
    mode = value & 3
    if mode not in FFT_SIZE:
        raise ValueError(f"mode {mode} is refused")
    return {
        "mode": mode,
        "points": FFT_SIZE[mode],
        "window": WINDOW_LENGTH[(value >> 2) & 3],
        "scale": (value >> 16) & 0x7FF,
    }


def slot_cfg_value(mode, window, scale=SCALE_ALL):
    return mode | (WINDOW_LENGTH.index(window) << 2) | (scale << 16)


def prefix_length(mode, period):
    if mode == MODE_LTE_NORMAL:
        return 160 if period % 7 == 0 else 144
    if mode == MODE_LTE_EXTENDED:
        return 512
    if mode == MODE_NR_30K:
        return 88 if period % 14 == 0 else 72
    raise ValueError(f"mode {mode} is refused")


# input packing

def beats_from_bins(bins_i, bins_q):
    words = [(int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF) for i, q in zip(bins_i, bins_q)]
    return [words[2 * b] | (words[2 * b + 1] << 32) for b in range(len(words) // 2)]


def pack_beats(beats):
    """Bank words of four beats each, bin k in lane k & 7."""
    words = []
    for first in range(0, len(beats), 4):
        word = 0
        for offset in range(4):
            word |= (beats[first + offset] & (2 ** 64 - 1)) << (64 * offset)
        words.append(word)
    return words


def bank_lanes(words):
    """(I, Q) arrays of the samples held in bank words, lane by lane."""
    lanes = [(word >> (32 * lane)) & 0xFFFFFFFF for word in words for lane in range(8)]
    i = np.array([to_signed(lane, 16) for lane in lanes], dtype=np.int64)
    q = np.array([to_signed(lane >> 16, 16) for lane in lanes], dtype=np.int64)
    return i, q


def bank_words(i, q):
    lanes = [((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF) for a, b in zip(i, q)]
    words = []
    for first in range(0, len(lanes), 8):
        word = 0
        for lane in range(8):
            word |= lanes[first + lane] << (32 * lane)
        words.append(word)
    return words


# transform

def ifft_in_place(bins_i, bins_q, scale=SCALE_ALL, table=None, events=None):
    """Bank contents after the transform: position p holds x[bitrev(p)]."""
    re = np.array(bins_i, dtype=np.int64)
    im = np.array(bins_q, dtype=np.int64)
    points = len(re)
    stages = points.bit_length() - 1
    assert points == 1 << stages and points in (1024, 2048)

    for stage in range(stages):
        span = points >> (stage + 1)
        shift = (scale >> stage) & 1
        k = (np.arange(span, dtype=np.int64) << stage) * (TABLE_POINTS // points)
        w_re, w_im = twiddle(k, table)

        re = re.reshape(-1, 2, span)
        im = im.reshape(-1, 2, span)
        top_re = _clamp(rs(re[:, 0] + re[:, 1], shift), events, "ifft")
        top_im = _clamp(rs(im[:, 0] + im[:, 1], shift), events, "ifft")
        d_re = _clamp(rs(re[:, 0] - re[:, 1], shift), events, "ifft")
        d_im = _clamp(rs(im[:, 0] - im[:, 1], shift), events, "ifft")
        bottom_re = _clamp_product((d_re * w_re - d_im * w_im + 2 ** 14) >> 15, events)
        bottom_im = _clamp_product((d_re * w_im + d_im * w_re + 2 ** 14) >> 15, events)

        re = np.stack([top_re, bottom_re], axis=1).reshape(points)
        im = np.stack([top_im, bottom_im], axis=1).reshape(points)

    return re, im


def bit_reverse_order(points):
    bits = points.bit_length() - 1
    return np.array([bitrev(p, bits) for p in range(points)], dtype=np.int64)


def ifft(bins_i, bins_q, scale=SCALE_ALL, table=None, events=None):
    """Time samples x[t] of one symbol, in time order."""
    re, im = ifft_in_place(bins_i, bins_q, scale, table, events)
    order = bit_reverse_order(len(re))
    x_re = np.empty_like(re)
    x_im = np.empty_like(im)
    x_re[order] = re
    x_im[order] = im
    return x_re, x_im


# prefix and window

def extend_symbol(x, prefix, window):
    points = len(x[0])
    index = (np.arange(prefix + points + window) - prefix) % points
    return x[0][index], x[1][index]


def _weight(value, coeffs):
    return (value * coeffs + 2 ** 14) >> 15


def play_period(x, points, prefix, window, tail, events=None):
    """One period of L + N samples and the tail it leaves. x is None for an underrun."""
    length = prefix + points
    if x is None:
        e = (np.zeros(length + window, dtype=np.int64),) * 2
    else:
        e = extend_symbol(x, prefix, window)

    y = [e[0][:length].copy(), e[1][:length].copy()]
    if window:
        rise = np.array(RISE[window], dtype=np.int64)
        fall = 32768 - rise
        for part in range(2):
            head = _weight(e[part][:window], rise) + _weight(tail[part], fall)
            y[part][:window] = _clamp(head, events, "window")

    next_tail = (e[0][length:].copy(), e[1][length:].copy())
    return (y[0], y[1]), next_tail


def drain(tail, window):
    """Windowed suffix added to zeros, then the zeros that flush the interpolators."""
    fall = 32768 - np.array(RISE.get(window, ()), dtype=np.int64)
    parts = []
    for part in range(2):
        head = _weight(tail[part], fall)
        parts.append(np.concatenate([head, np.zeros(DRAIN_ZEROS, dtype=np.int64)]))
    return parts[0], parts[1]


def playout(symbols, plan, mode, window, disable=False, events=None):
    """The slot's 30.72 Msps stream p[m] from period 0 on.

    symbols holds x of each input symbol in time order, and plan the symbol index
    played in each period (None for an underrun period).
    """
    points = FFT_SIZE[mode]
    tail = (np.zeros(window, dtype=np.int64),) * 2
    out_i = []
    out_q = []
    for period, index in enumerate(plan):
        x = None if index is None else symbols[index]
        y, tail = play_period(x, points, prefix_length(mode, period), window, tail, events)
        out_i.append(y[0])
        out_q.append(y[1])

    if disable:
        y = drain(tail, window)
        out_i.append(y[0])
        out_q.append(y[1])
    return np.concatenate(out_i), np.concatenate(out_q)


# interpolators

def half_band(u, coeffs, events=None):
    """One stage by two: v[2n] interpolated, v[2n + 1] = u[n - K + 1]."""
    u = np.asarray(u, dtype=np.int64)
    taps = len(coeffs)
    count = len(u)
    padded = np.concatenate([np.zeros(2 * taps, dtype=np.int64), u])

    acc = np.zeros(count, dtype=np.int64)
    for i, a in enumerate(coeffs):
        newer = padded[taps + 1 + i:taps + 1 + i + count]
        older = padded[taps - i:taps - i + count]
        acc += a * (newer + older)

    v = np.empty(2 * count, dtype=np.int64)
    v[0::2] = _clamp((acc + 2 ** 14) >> 15, events, "interp")
    v[1::2] = padded[taps + 1:taps + 1 + count]
    return v


def interpolate(p, events=None):
    """Three half-band stages, 30.72 to 245.76 Msps: v3[k] for k = 0 to 8 len(p) - 1."""
    parts = []
    for u in p:
        for coeffs in HALF_BAND:
            u = half_band(u, coeffs, events)
        parts.append(u)
    return parts[0], parts[1]


# rotator

def nco_phases(count, freq):
    """phi[k] of frames 0 to count - 1. freq is one word, or the word in force in each frame."""
    if np.ndim(freq) == 0:
        steps = np.full(count, int(freq) & 0xFFFFFFFF, dtype=np.int64)
    else:
        steps = np.asarray(freq, dtype=np.int64)[:count] & 0xFFFFFFFF
    phi = np.zeros(count, dtype=np.int64)
    phi[1:] = np.cumsum(steps[:count - 1]) & 0xFFFFFFFF
    return phi


def cordic(i, q, phi):
    """Rotates (I, Q) by phi (a turn is 2^32), with the CORDIC gain of 1.6468."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    phase = (np.asarray(phi, dtype=np.int64) & 0xFFFFFFFF) >> 14
    quadrant = ((phase >> 16) + ((phase >> 15) & 1)) & 3
    z = phase & 0xFFFF
    z = np.where(z >= 0x8000, z - 0x10000, z)

    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [i, -q, -i], q) * 4
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [q, i, -q], -i) * 4

    for step, angle in enumerate(ATAN):
        up = z >= 0
        dx = y >> step
        dy = x >> step
        x, y, z = (np.where(up, x - dx, x + dx),
                   np.where(up, y + dy, y - dy),
                   np.where(up, z - angle, z + angle))
        assert np.all(np.abs(x) < 2 ** 19) and np.all(np.abs(y) < 2 ** 19)

    r_i = (x + 2) >> 2
    r_q = (y + 2) >> 2
    assert np.all(np.abs(r_i) < 2 ** 17) and np.all(np.abs(r_q) < 2 ** 17)
    return r_i, r_q


def rotate(v3, freq):
    phi = nco_phases(len(v3[0]), freq)
    return cordic(v3[0], v3[1], phi)


# crossbar and converter side

def split_gain(gain):
    return gain & 0xFFFF, (gain >> 16) & 0xFFFF


def crossbar(samples, gains, routes, events=None):
    """Antenna sums of one or more frames.

    samples holds each slot's rotator output (I, Q), gains the GAIN register values
    and routes the ROUTE fields. Returns [(I0, Q0), (I1, Q1)].
    """
    shape = np.shape(samples[0][0]) if samples else ()
    antennas = []
    for antenna in range(2):
        acc_i = np.zeros(shape, dtype=np.int64)
        acc_q = np.zeros(shape, dtype=np.int64)
        for (r_i, r_q), gain, route in zip(samples, gains, routes):
            if (route >> antenna) & 1:
                g = split_gain(gain)[antenna]
                acc_i = acc_i + np.asarray(r_i, dtype=np.int64) * g
                acc_q = acc_q + np.asarray(r_q, dtype=np.int64) * g
        antennas.append((_clamp((acc_i + 2 ** 13) >> 14, events, "crossbar"),
                         _clamp((acc_q + 2 ** 13) >> 14, events, "crossbar")))
    return antennas


def fifo_entry(i0, q0, i1, q1):
    entry = 0
    for value in (q1, i1, q0, i0):
        entry = (entry << 16) | (int(value) & 0xFFFF)
    return entry


def serialize(i, q):
    """(lane, frame, forwarded clock) in the four bit times of one sample. Bit k is lane k."""
    i = int(i) & 0xFFFF
    q = int(q) & 0xFFFF
    return [(i >> 8, 1, 1), (i & 0xFF, 1, 0), (q >> 8, 0, 1), (q & 0xFF, 0, 0)]


# whole slot and frame level

def slot_chain(slot_cfg, symbol_beats, plan, freq, disable=False, table=None, events=None):
    """Every stage of one slot from its input beats to its rotator output r[k]."""
    cfg = decode_slot_cfg(slot_cfg)
    symbols = []
    for beats in symbol_beats:
        assert len(beats) == cfg["points"] // 2
        bins = bank_lanes(pack_beats(beats))
        symbols.append(ifft(bins[0], bins[1], cfg["scale"], table, events))

    p = playout(symbols, plan, cfg["mode"], cfg["window"], disable, events)
    v3 = interpolate(p, events)
    r = rotate(v3, freq)
    return {"x": symbols, "p": p, "v3": v3, "r": r}


def antenna_streams(slots, frames, events=None):
    """Antenna samples of frames 0 to frames - 1 from each slot's r stream.

    Each slot is a dict with r (I, Q arrays from its START_FRAME on), start_frame,
    route and gain. A slot gives zero outside its stream.
    """
    aligned = []
    for slot in slots:
        parts = []
        for part in slot["r"]:
            stream = np.zeros(frames, dtype=np.int64)
            first = slot["start_frame"]
            begin = max(first, 0)
            end = min(first + len(part), frames)
            if end > begin:
                stream[begin:end] = np.asarray(part, dtype=np.int64)[begin - first:end - first]
            parts.append(stream)
        aligned.append(tuple(parts))

    gains = [slot["gain"] for slot in slots]
    routes = [slot["route"] for slot in slots]
    return crossbar(aligned, gains, routes, events)
