#!/usr/bin/env python3
"""Clock skew, insertion delay, SRAM clock lead and hold into the SRAMs, judged at SS and FF"""

import argparse
import sys
from pathlib import Path

from rst_table import simple_table

CORE_SKEW_PS = 80.0
INSERTION_PS = 350.0
LEAD_BAND_PS = {"SS": (30.0, 60.0), "FF": (20.0, 60.0)}
SRAM_HOLD_PS = 10.0
CORNERS = ("SS", "FF")


def read_rows(paths):
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"{path} does not exist")
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 7 or fields[1] not in ("latency", "lead", "hold"):
                raise SystemExit(f"{path}:{number}: unreadable line '{line}'")
            corner, kind, name, count, least, mean, most = fields
            if (corner, kind, name) in found:
                raise SystemExit(f"{path}:{number}: {corner} {kind} {name} appears twice")
            found[(corner, kind, name)] = (int(count), float(least), float(mean), float(most))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="one file of clock_arrivals.tcl for each corner")
    args = parser.parse_args()

    found = read_rows(args.arrivals)
    rows = []
    misses = 0

    def judge(corner, figure, count, value, spread, limit, passed):
        nonlocal misses
        misses += not passed
        rows.append([corner, figure, count, f"{value:.1f}", spread, limit, "pass" if passed else "FAIL"])

    for corner in CORNERS:
        for clock in ("core_clk", "dac_clk"):
            if (corner, "latency", clock) not in found:
                raise SystemExit(f"no latency of {clock} at {corner}")
        count, least, mean, most = found[(corner, "latency", "core_clk")]
        spread = f"{least:.1f} to {most:.1f}"
        judge(corner, "core_clk skew over flops", count, most - least, spread, f"<= {CORE_SKEW_PS:.0f}",
              most - least <= CORE_SKEW_PS)
        judge(corner, "core_clk insertion delay", count, most, f"mean {mean:.1f}", f"<= {INSERTION_PS:.0f}",
              most <= INSERTION_PS)
        count, least, mean, most = found[(corner, "latency", "dac_clk")]
        judge(corner, "dac_clk insertion delay", count, most, f"mean {mean:.1f}", f"<= {INSERTION_PS:.0f}",
              most <= INSERTION_PS)
        leads = sorted(key for key in found if key[0] == corner and key[1] == "lead")
        if not leads:
            raise SystemExit(f"no SRAM leads at {corner}")
        low, high = LEAD_BAND_PS[corner]
        for key in leads:
            count, least, mean, most = found[key]
            judge(corner, f"lead of {key[2]}", count, mean, f"{least:.1f} to {most:.1f}",
                  f"{low:.0f} to {high:.0f}", low <= mean <= high)
            hold_key = (corner, "hold", key[2])
            if hold_key not in found:
                raise SystemExit(f"no hold into {key[2]} at {corner}")
            count, least, mean, most = found[hold_key]
            judge(corner, f"hold into {key[2]}", count, least, f"mean {mean:.1f}",
                  f">= {SRAM_HOLD_PS:.0f}", least >= SRAM_HOLD_PS)
    for kind in ("lead", "hold"):
        sram_counts = {corner: sum(1 for key in found if key[0] == corner and key[1] == kind) for corner in CORNERS}
        if len(set(sram_counts.values())) != 1:
            raise SystemExit(f"the corners list different SRAMs: {sram_counts}")

    print(simple_table(["corner", "figure", "count", "value (ps)", "range (ps)", "limit (ps)", "result"], rows))
    if misses:
        print(f"clocks: {misses} of {len(rows)} figures outside their limits")
        return 1
    print(f"clocks: all {len(rows)} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
