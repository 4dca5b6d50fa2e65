# Generates tests/cases/<scenario>/ for the testbench from the reference model.

import argparse
import random
import zlib
from fractions import Fraction
from pathlib import Path

import numpy as np

import felg_model as fm

UNDERRUN = None
NO_VALUE = 0xFFFFFFFF

# subcarrier levels, below the magnitude at which a butterfly can saturate
QPSK_LEVEL = 22000
QAM16_LEVELS = (-21000, -7000, 7000, 21000)
OCCUPIED = {2048: 1200, 1024: 600}


def nco_word(megahertz):
    return round(Fraction(megahertz) * 10 ** 6 * 2 ** 32 / 245760000) & 0xFFFFFFFF


def slot_run(slot, mode, window, freq, route, plan, gain=fm.GAIN_RESET, scale=fm.SCALE_ALL,
         disable=False, debug=False, name=None, tone=None):
    return {
        "tone": tone,
        "name": name or str(slot),
        "slot": slot,
        "cfg": fm.slot_cfg_value(mode, window, scale),
        "freq": nco_word(freq),
        "gain": gain,
        "route": route,
        "plan": plan,
        "disable": disable,
        "debug": debug,
    }


LTE = fm.MODE_LTE_NORMAL
EXT = fm.MODE_LTE_EXTENDED
NR = fm.MODE_NR_30K

SCENARIOS = {
    "workload": [
        slot_run(0, LTE, 8, -60, 1, [0, 1]),
        slot_run(1, LTE, 8, 40, 2, [0, 1], gain=0x2400_2400),
        slot_run(2, NR, 8, -20, 3, [0, 1, 2, 3], gain=0x2000_2A00),
    ],
    "lte_single": [
        slot_run(0, LTE, 8, 0, 3, [0, 1, 2], disable=True, debug=True),
    ],
    "nr_single": [
        slot_run(1, NR, 16, 50, 2, [0, 1, 2], disable=True, debug=True),
    ],
    "extended": [
        slot_run(2, EXT, 4, 30, 1, [0, 1], scale=0x3FF, disable=True),
    ],
    "staggered": [
        slot_run(0, NR, 8, -45, 1, [0, 1, 2, 3]),
        slot_run(1, NR, 8, 10, 3, [0, 1, UNDERRUN, 2]),
        slot_run(2, NR, 8, 60, 2, [0, 1, 2, 3]),
    ],
    "mode_change": [
        slot_run(0, NR, 8, 20, 1, [0, 1], disable=True),
        slot_run(0, LTE, 4, 20, 1, [0], disable=True, name="0b"),
    ],
    "disable": [
        slot_run(2, NR, 8, -35, 2, [0, 1], disable=True),
    ],
    "ahb_b2b": [
        slot_run(0, NR, 8, Fraction("33.33"), 3, [0, 1], gain=0x2AF0_1F40),
        slot_run(1, NR, 8, Fraction("-71.1"), 3, [0, 1], gain=0x1C00_26DD),
    ],
    "resets": [
        slot_run(0, NR, 8, 15, 1, [0, 1]),
    ],
    "twiddle_rate": [
        slot_run(0, NR, 8, -75, 1, [0]),
        slot_run(1, NR, 8, -25, 2, [0]),
        slot_run(2, NR, 8, 25, 1, [0]),
    ],
    "long_life": [
        slot_run(2, NR, 8, 70, 3, [0, UNDERRUN, UNDERRUN], gain=0xFFFF_FFFF, scale=0x07F),
    ],
    "product_clip": [
        slot_run(2, NR, 8, 30, 3, [0], scale=0x200, disable=True, tone=(37, 24000, 24000)),
    ],
    "four_slots": [
        slot_run(0, NR, 8, -75, 1, [0, 1]),
        slot_run(1, NR, 8, -25, 2, [0, 1]),
        slot_run(2, NR, 8, 25, 1, [0, 1]),
        slot_run(3, NR, 8, 75, 2, [0, 1]),
    ],
}

# Scenarios that drive antennas into saturation on purpose, and those antennas.
# The last three transform stages are left unscaled and the gain is 4.0, so
# each sum clips both ways in I and Q.
SATURATING = {"long_life": (0, 1)}

# Scenarios whose transform saturates twiddle products on purpose. Each symbol
# is one subcarrier (bin, I, Q) of magnitude 33,941, above full scale, and
# only the last stage halves. A butterfly then has one non-zero input, so its
# sums never grow, and a product clamps wherever the twiddle turns the tone
# close to an axis. The last stage's twiddle is 1 and its sums pass each
# clamped product on, so a wrong clamp value reaches the antennas. The
# generator refuses such a scenario unless products clamp at least 20 times
# each way and no unit after the transform saturates. A butterfly sum clamps
# where its one input is a product clamped at -32,768 and the sum negates it.
PRODUCT_CLIPPING = {"product_clip"}


def random_symbol(rng, points, qam16):
    bins_i = [0] * points
    bins_q = [0] * points
    half = OCCUPIED[points] // 2
    for k in list(range(1, half + 1)) + list(range(points - half, points)):
        if qam16:
            bins_i[k] = rng.choice(QAM16_LEVELS)
            bins_q[k] = rng.choice(QAM16_LEVELS)
        else:
            bins_i[k] = rng.choice((-QPSK_LEVEL, QPSK_LEVEL))
            bins_q[k] = rng.choice((-QPSK_LEVEL, QPSK_LEVEL))
    return fm.beats_from_bins(bins_i, bins_q)


def tone_symbol(points, k, level_i, level_q):
    bins_i = [0] * points
    bins_q = [0] * points
    bins_i[k] = level_i
    bins_q[k] = level_q
    return fm.beats_from_bins(bins_i, bins_q)


def iq_word(i, q, bits):
    mask = (1 << bits) - 1
    return ((int(q) & mask) << bits) | (int(i) & mask)


def write_lines(path, fmt, values):
    path.write_text("".join(fmt % value + "\n" for value in values))


def iq_lines(stream, bits):
    return [iq_word(i, q, bits) for i, q in zip(*stream)]


def build_run(scenario, entry):
    cfg = fm.decode_slot_cfg(entry["cfg"])
    symbol_count = max(index for index in entry["plan"] if index is not None) + 1

    # QPSK on even symbols, 16-QAM on odd ones
    rng = random.Random(zlib.crc32(f"{scenario}/{entry['name']}".encode()))
    if entry["tone"] is None:
        symbols = [random_symbol(rng, cfg["points"], index % 2 == 1)
                   for index in range(symbol_count)]
    else:
        symbols = [tone_symbol(cfg["points"], *entry["tone"])] * symbol_count

    events = {}
    chain = fm.slot_chain(entry["cfg"], symbols, entry["plan"], entry["freq"], entry["disable"],
                          events=events)
    return symbols, chain, events


def write_run(folder, entry, symbols, chain):
    name = entry["name"]
    r_i, r_q = chain["r"]
    frames = len(r_i)
    live = np.flatnonzero((r_i != 0) | (r_q != 0))
    first = int(live[0]) if len(live) else NO_VALUE
    plan = [NO_VALUE if index is None else index for index in entry["plan"]]

    words = [entry["cfg"], entry["freq"], entry["gain"], 1 | (entry["route"] << 4),
             len(symbols), len(plan), frames, int(entry["disable"]), first] + plan
    write_lines(folder / f"slot{name}.cfg", "%08x", words)
    write_lines(folder / f"slot{name}_in.hex", "%016x", [beat for beats in symbols for beat in beats])
    write_lines(folder / f"slot{name}_out.hex", "%09x", iq_lines(chain["r"], 18))

    if entry["debug"]:
        samples = [word for x in chain["x"] for word in iq_lines(x, 16)]
        write_lines(folder / f"slot{name}_ifft.hex", "%08x", samples)
        write_lines(folder / f"slot{name}_play.hex", "%08x", iq_lines(chain["p"], 16))
        write_lines(folder / f"slot{name}_interp.hex", "%08x", iq_lines(chain["v3"], 16))
    return frames, first


def check_levels(scenario, entries, chains, events):
    """Refuses a scenario that saturates anywhere or carries next to nothing."""
    for entry, chain, counts in zip(entries, chains, events):
        if scenario in PRODUCT_CLIPPING:
            counts = dict(counts)
            low = counts.pop("product low", 0)
            high = counts.pop("product high", 0)
            counts.pop("ifft", 0)
            if min(low, high) < 20:
                raise SystemExit(f"{scenario} slot {entry['name']}: products clamp {low} times "
                                 f"low and {high} times high")
        if any(counts.values()):
            raise SystemExit(f"{scenario} slot {entry['name']}: saturation {counts}")
        x_peak = max(int(np.max(np.abs(part))) for x in chain["x"] for part in x)
        if x_peak < 1000 or not np.any(chain["r"][0]):
            raise SystemExit(f"{scenario} slot {entry['name']}: output too small ({x_peak})")

    # Bound each antenna sum for any alignment of the slots' start frames.
    for antenna in range(2):
        if antenna in SATURATING.get(scenario, ()):
            check_clipping(scenario, entries, chains, antenna)
            continue
        bound = 0
        for entry, chain in zip(entries, chains):
            if (entry["route"] >> antenna) & 1:
                peak = max(int(np.max(np.abs(part))) for part in chain["r"])
                bound += peak * fm.split_gain(entry["gain"])[antenna]
        if (bound + 2 ** 13) >> 14 > 32767:
            raise SystemExit(f"{scenario} antenna {antenna}: sum can saturate")


def check_clipping(scenario, entries, chains, antenna):
    """Refuses a saturating scenario unless its one slot clips both ways in I and Q."""
    if len(entries) != 1:
        raise SystemExit(f"{scenario}: a saturating scenario has one slot")
    gain = fm.split_gain(entries[0]["gain"])[antenna]
    for name, part in zip("IQ", chains[0]["r"]):
        total = (np.asarray(part, dtype=np.int64) * gain + 2 ** 13) >> 14
        high = int(np.count_nonzero(total > 32767))
        low = int(np.count_nonzero(total < -32768))
        if min(high, low) < 100:
            raise SystemExit(f"{scenario} antenna {antenna} {name}: clips {high} times high "
                             f"and {low} times low")


def generate(scenario, root):
    folder = root / scenario
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("*.hex")) + list(folder.glob("*.cfg")):
        stale.unlink()

    entries = SCENARIOS[scenario]
    built = [build_run(scenario, entry) for entry in entries]
    chains = [chain for _, chain, _ in built]
    check_levels(scenario, entries, chains, [events for _, _, events in built])

    write_lines(folder / "twiddle.hex", "%08x", fm.twiddle_words())
    summary = []
    for entry, (symbols, chain, events) in zip(entries, built):
        frames, first = write_run(folder, entry, symbols, chain)
        x_peak = max(int(np.max(np.abs(part))) for x in chain["x"] for part in x)
        r_peak = max(int(np.max(np.abs(part))) for part in chain["r"])
        line = (f"slot{entry['name']}: {frames} frames, first non-zero {first}, "
                f"IFFT peak {100 * x_peak / 32768:.1f}% FS, rotator peak {r_peak}")
        if scenario in PRODUCT_CLIPPING:
            line += (f", products clamped {events['product low']} times low and "
                     f"{events['product high']} high, sums {events['ifft']}")
        summary.append(line)

    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{scenario}: {size / 1e6:.2f} MB")
    for line in summary:
        print(f"  {line}")
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    default_out = Path(__file__).resolve().parents[1] / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default_out)
    args = parser.parse_args()

    total = sum(generate(scenario, args.out) for scenario in args.scenarios)
    print(f"total: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
