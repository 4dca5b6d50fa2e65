#!/usr/bin/env python3
"""Lane skew and forwarded-clock duty cycle at the converter pins, judged at SS and FF"""

import argparse
import sys
from pathlib import Path

from rst_table import simple_table

SKEW_LIMIT_PS = 50.0
DUTY_LOW_PCT = 45.0
DUTY_HIGH_PCT = 55.0
CORNERS = ("SS", "FF")
SIGNALS = [f"lane{lane}" for lane in range(8)] + ["frame"]


def read_rows(paths):
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"{path} does not exist")
        text = Path(path).read_text()
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: unreadable line '{line}'")
            corner, antenna, signal, figure, least, most = fields
            key = (corner, int(antenna), signal, figure)
            if key in found:
                raise SystemExit(f"{path}:{number}: {' '.join(map(str, key))} appears twice")
            found[key] = (float(least), float(most))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="one file of lane_arrivals.tcl for each corner")
    parser.add_argument("--out", required=True, help="where the table is written")
    args = parser.parse_args()

    found = read_rows(args.arrivals)
    rows = []
    misses = 0
    for corner in CORNERS:
        for antenna in (0, 1):
            expected = [("fwd_clk", "duty")] + [(signal, edge) for signal in SIGNALS for edge in ("rise", "fall")]
            for signal, figure in expected:
                key = (corner, antenna, signal, figure)
                if key not in found:
                    raise SystemExit(f"no figure for {corner} antenna {antenna} {signal} {figure}")
                least, most = found.pop(key)
                if figure == "duty":
                    passed = DUTY_LOW_PCT <= least and most <= DUTY_HIGH_PCT
                    label = f"fwd_clk[{antenna}]"
                    what = "duty cycle (%)"
                    limit = f"{DUTY_LOW_PCT:.0f} to {DUTY_HIGH_PCT:.0f}"
                else:
                    passed = -SKEW_LIMIT_PS <= least and most <= SKEW_LIMIT_PS
                    label = f"dac{antenna}_frame" if signal == "frame" else f"dac{antenna}_lane[{signal[4:]}]"
                    what = f"skew at {figure} (ps)"
                    limit = f"{-SKEW_LIMIT_PS:.0f} to {SKEW_LIMIT_PS:.0f}"
                misses += not passed
                rows.append([corner, antenna, label, what, f"{least:.1f}", f"{most:.1f}", limit,
                             "pass" if passed else "FAIL"])
    if found:
        raise SystemExit(f"unexpected figures: {sorted(found)[:3]}")

    table = simple_table(["corner", "antenna", "pin", "figure", "least", "most", "limit", "result"], rows)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(table + "\n")
    print(table)
    if misses:
        print(f"lanes: {misses} of {len(rows)} figures outside their limits")
        return 1
    print(f"lanes: all {len(rows)} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
