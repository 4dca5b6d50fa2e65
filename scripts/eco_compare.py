#!/usr/bin/env python3
"""A layout after its ECO against the released one: the held wires and the lane report.

wires: every net of the converter output stage (the port nets of the lanes,
frame lanes and forwarded clocks, and every net on a pin of an output-stage
cell or a launch flop) must keep its released wiring exactly. Nets drawn
again are counted by kind, and the clock nets among them are named.

lanes: every lane, frame and duty-cycle figure of the own lane check must lie
within the tolerance of the released one, at each corner.
"""

import argparse
import re
import sys
from pathlib import Path

from rst_table import simple_table

HELD_PORTS = re.compile(r"^(dac[01]_lane\[\d\]|dac[01]_frame|fwd_clk\[[01]\])$")
HELD_CELLS = re.compile(r"^(u_felgueiras\.)?u_dac\.(u_out[01]\.|lane[01]_(rise|fall)_q|frame_(rise|fall)_q|fwd_(rise|fall)_q)")


def read_nets(path):
    """Net name to (pins, routing, use) from a DEF's NETS section"""
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for statement in text[start.end():end.start()].split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise SystemExit(f"{path}: unreadable net '{statement[:80]}'")
        name = statement[2:].split(None, 1)[0]
        body = statement[2 + len(name):]
        routed = body.find("+ ROUTED")
        head, routing = (body, "") if routed < 0 else (body[:routed], body[routed:])
        use = re.search(r"\+ USE (\w+)", body)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, " ".join(routing.split()), use.group(1) if use else "SIGNAL")
    if not nets:
        raise SystemExit(f"{path}: no nets read")
    return nets


def held(name, pins):
    for instance, pin in pins:
        instance = instance.replace("\\", "")
        if instance == "PIN" and HELD_PORTS.match(pin):
            return True
        if HELD_CELLS.match(instance):
            return True
    return False


def wires(args):
    released = read_nets(args.released)
    changed = read_nets(args.eco)
    held_nets = [name for name, (pins, _, _) in released.items() if held(name, pins)]
    if len(held_nets) < 20:
        raise SystemExit(f"wires: only {len(held_nets)} held nets found in {args.released}")
    faults = []
    counts = {"held": 0, "clock": 0, "signal": 0, "new": 0}
    clock_lines = []
    for name, (pins, routing, use) in changed.items():
        if name not in released:
            counts["new"] += 1
            continue
        old_pins, old_routing, _ = released[name]
        if routing == old_routing and sorted(pins) == sorted(old_pins):
            continue
        if name in held_nets:
            counts["held"] += 1
            faults.append(f"held net {name} was drawn again")
        elif use == "CLOCK":
            counts["clock"] += 1
            sinks = len(pins) - len(old_pins)
            clock_lines.append(f"wires: clock net {name} drawn again, {sinks:+d} sinks")
        else:
            counts["signal"] += 1
    for name in released:
        if name not in changed and name not in args.removed:
            faults.append(f"net {name} is gone")
    for name in args.removed:
        if name in changed or name not in released:
            faults.append(f"net {name} was to be removed")
    rows = [["held nets", str(len(held_nets)), str(counts["held"])],
            ["clock nets", str(sum(1 for n in released.values() if n[2] == "CLOCK")), str(counts["clock"])],
            ["other nets", str(sum(1 for n in released.values() if n[2] not in ("CLOCK",))), str(counts["signal"])],
            ["new nets", "-", str(counts["new"])]]
    print(simple_table(["nets", "before", "drawn again or added"], rows))
    for line in clock_lines:
        print(line)
    for fault in faults[:20]:
        print(f"wires: {fault}")
    if faults:
        raise SystemExit(f"wires: {len(faults)} faults")
    print(f"wires: the {len(held_nets)} nets of the converter output stage keep their released wiring")


def read_lanes(folder, corner):
    path = Path(folder) / f"lanes_{corner}.tsv"
    if not path.is_file():
        raise SystemExit(f"{path} does not exist")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"{path}:{number}: unreadable line '{line}'")
        rows[tuple(fields[:4])] = (float(fields[4]), float(fields[5]))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def lanes(args):
    worst = 0.0
    faults = []
    count = 0
    for corner in ("SS", "FF"):
        released = read_lanes(args.released, corner)
        changed = read_lanes(args.eco, corner)
        if set(released) != set(changed):
            faults.append(f"{corner}: the two reports list different lanes")
            continue
        for key, values in released.items():
            for old, new in zip(values, changed[key]):
                count += 1
                difference = abs(new - old)
                worst = max(worst, difference)
                if difference > args.tolerance:
                    faults.append(f"{' '.join(key)}: {old:.2f} to {new:.2f}")
    for fault in faults[:20]:
        print(f"lanes: {fault}")
    if faults:
        raise SystemExit(f"lanes: {len(faults)} figures move by more than {args.tolerance} ps")
    print(f"lanes: {count} figures at SS and FF, the largest change {worst:.2f} (tolerance {args.tolerance})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wire_parser = commands.add_parser("wires")
    wire_parser.add_argument("released")
    wire_parser.add_argument("eco")
    wire_parser.add_argument("--removed", nargs="*", default=[], help="nets that the ECO removes")
    lane_parser = commands.add_parser("lanes")
    lane_parser.add_argument("released", help="folder of the released layout's lanes_SS.tsv and lanes_FF.tsv")
    lane_parser.add_argument("eco")
    lane_parser.add_argument("--tolerance", type=float, default=0.1)
    args = parser.parse_args()
    {"wires": wires, "lanes": lanes}[args.command](args)


if __name__ == "__main__":
    main()
