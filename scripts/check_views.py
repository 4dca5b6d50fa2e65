#!/usr/bin/env python3
"""Hand-off views read back against the interface and the project's constraints"""

import argparse
import re
import sys
from itertools import product
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SKEW_LIMIT_PS = 50.0
CROSSINGS = [("hclk", "core_clk"), ("core_clk", "hclk"), ("core_clk", "dac_clk"), ("dac_clk", "core_clk"),
             ("dac_clk", "hclk")]
RESET_INPUTS = ["core_rst_n", "hresetn", "dac_rst_n"]
FORWARDED = {0: ("fwd_clk0", "fwd_clk[0]"), 1: ("fwd_clk1", "fwd_clk[1]")}
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|TAPCELL)\w*\s", re.M)


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def interface_ports(path):
    """{port: (direction, edge)} from the port table of the interface page"""
    text = Path(path).read_text()
    start = text.find("\nPorts\n-----")
    end = text.find("\nSubcarrier input\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no section 'Ports'")
    rows = []
    for line in text[start:end].splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:])
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    ports = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise SystemExit(f"{path}: port row with {len(row)} cells: {row[0]}")
        names = re.findall(r"``([\w\[\]:]+)``", row[0])
        directions = [word.strip() for word in row[1].split(",")]
        if len(directions) == 1:
            directions *= len(names)
        if len(directions) != len(names) or not names:
            raise SystemExit(f"{path}: cannot pair names and directions in row {row[0]}")
        for name, direction in zip(names, directions):
            for port in expand(name):
                ports[port] = ({"in": "input", "out": "output"}[direction], row[3].strip())
    if not ports:
        raise SystemExit(f"{path}: no ports in the port table")
    return ports


def read(path, misses):
    if not path.is_file() or path.stat().st_size == 0:
        misses.append(f"{path.name}: missing or empty")
        return None
    return path.read_text(errors="replace")


# Abstract

def check_lef(text, top, ports, edge_layers, supply_layer, signal_top, misses):
    size = re.search(rf"MACRO {re.escape(top)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not size:
        misses.append(f"LEF: no MACRO {top} with a SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = block.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                shapes.append((layer, *map(float, match.groups())))
        pins[block.group(1)] = (direction.group(1).lower() if direction else None, use.group(1) if use else None, shapes)

    for port, (direction, edge) in sorted(ports.items()):
        if port not in pins:
            misses.append(f"LEF: no pin {port}")
            continue
        found_direction, use, shapes = pins.pop(port)
        if found_direction != direction or use != "SIGNAL":
            misses.append(f"LEF: {port} is {found_direction} {use}, not {direction} SIGNAL")
        layer = edge_layers["horizontal"] if edge in ("west", "east") else edge_layers["vertical"]
        on_edge = {
            "west": lambda x0, y0, x1, y1: x0 <= 0.0005,
            "east": lambda x0, y0, x1, y1: x1 >= width - 0.0005,
            "south": lambda x0, y0, x1, y1: y0 <= 0.0005,
            "north": lambda x0, y0, x1, y1: y1 >= height - 0.0005,
        }[edge]
        if not shapes or any(shape[0] != layer or not on_edge(*shape[1:]) for shape in shapes):
            where = ", ".join(f"{shape[0]} at ({shape[1]:.3f}, {shape[2]:.3f})" for shape in shapes) or "no shape"
            misses.append(f"LEF: {port} must be on {layer} at the {edge} edge, found {where}")
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            if not shapes or any(shape[0] != supply_layer for shape in shapes):
                misses.append(f"LEF: supply pin {name} must be on {supply_layer} alone")
        else:
            misses.append(f"LEF: pin {name} is not in the interface")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not any(name == net and pin_use == use for name, (_, pin_use, _) in pins.items()):
            misses.append(f"LEF: no {use.lower()} pin {net}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        misses.append("LEF: no obstructions")
        return
    covered = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            covered.setdefault(layer, [])
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            covered[layer].append(tuple(map(float, match.groups())))
    whole = (0.0, 0.0, width, height)
    top_level = int(signal_top.lstrip("M"))
    for layer, rects in covered.items():
        match = re.fullmatch(r"M(\d+)", layer)
        if match and int(match.group(1)) > top_level and whole in rects:
            misses.append(f"LEF: grid layer {layer} is blocked over the whole outline")
    for level in range(1, top_level + 1):
        if whole not in covered.get(f"M{level}", []):
            misses.append(f"LEF: M{level} is not blocked over the whole outline")


# Timing models

def liberty_pins(text, top):
    cell = re.search(rf'cell \("{re.escape(top)}"\) \{{', text)
    if not cell:
        return None
    pins = {}
    current = None
    related = None
    sense = None
    for line in text[cell.end():].splitlines():
        match = re.match(r'\s+pin\("([^"]+)"\) \{', line)
        if match:
            current = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": [], "first": None})
            continue
        if re.match(r'\s+bus\("', line):
            current = None
        if current is None:
            continue
        match = re.match(r"\s+direction : (\w+) ?;", line)
        if match and current["direction"] is None:
            current["direction"] = match.group(1)
        if re.match(r"\s+clock : true ?;", line):
            current["clock"] = True
        match = re.match(r'\s+related_pin : "([^"]+)" ?;', line)
        if match:
            related = match.group(1)
            sense = None
        match = re.match(r"\s+timing_sense : (\w+) ?;", line)
        if match:
            sense = match.group(1)
        match = re.match(r"\s+timing_type : (\w+) ?;", line)
        if match:
            current["arcs"].append((related, match.group(1), sense))
        match = re.match(r'\s+values\("([-\d.]+)', line)
        if match and current["first"] is None and current["arcs"]:
            current["first"] = float(match.group(1))
    return pins


def check_liberty(corner, text, top, ports, misses):
    label = f"Liberty {corner}"
    if not re.search(rf"library \({re.escape(top)}_{corner}\)", text):
        misses.append(f"{label}: library is not named {top}_{corner}")
    pins = liberty_pins(text, top)
    if pins is None:
        misses.append(f"{label}: no cell {top}")
        return {}
    for port, (direction, _) in sorted(ports.items()):
        if port not in pins:
            misses.append(f"{label}: no pin {port}")
        elif pins[port]["direction"] != direction:
            misses.append(f"{label}: {port} is {pins[port]['direction']}, not {direction}")
    for clock in ("core_clk", "hclk", "dac_clk"):
        arcs = pins.get(clock, {}).get("arcs", [])
        if not pins.get(clock, {}).get("clock") or not any(kind == "max_clock_tree_path" for _, kind, _ in arcs):
            misses.append(f"{label}: {clock} is no clock pin with its tree's delay")
    converter = [f"dac{antenna}_lane[{lane}]" for antenna in (0, 1) for lane in range(8)]
    converter += ["dac0_frame", "dac1_frame", "fwd_clk[0]", "fwd_clk[1]"]
    for pin in converter:
        arcs = pins.get(pin, {}).get("arcs", [])
        senses = {sense for related, kind, sense in arcs if related == "dac_clk" and kind == "combinational"}
        if senses != {"positive_unate", "negative_unate"}:
            misses.append(f"{label}: {pin} lacks the rising and falling arcs from dac_clk (has {sorted(senses)})")
    for pin in ("fwd_clk[0]", "fwd_clk[1]"):
        if not pins.get(pin, {}).get("clock"):
            misses.append(f"{label}: {pin} is not marked as a clock")
    for port, (direction, _) in ports.items():
        if port.startswith("sc_") and direction == "input":
            kinds = {(related, kind) for related, kind, _ in pins.get(port, {}).get("arcs", [])}
            if not {("core_clk", "setup_rising"), ("core_clk", "hold_rising")} <= kinds:
                misses.append(f"{label}: {port} lacks its setup and hold against core_clk")
    if ("core_clk", "rising_edge") not in {(related, kind) for related, kind, _ in pins.get("sc_ready", {}).get("arcs", [])}:
        misses.append(f"{label}: sc_ready lacks its clock-to-output arc from core_clk")
    return pins


# Constraints

def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def names(fragment):
    found = []
    for braced, bare in re.findall(r"get_(?:clocks|ports|pins) (?:\{([^}]*)\}|([^\s\]]+))", fragment):
        found.extend((braced or bare).split())
    return found


def clocks_of(lines):
    found = {}
    for line in lines:
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            found[name] = ("clock", period, tuple(names(line)))
        elif line.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            objects = names(line)
            found[name] = ("generated", "-combinational" in line, tuple(objects[:-1]), tuple(objects[-1:]))
    return found


def check_sdc(mode, text, source_text, misses):
    label = f"SDC {mode}"
    lines = statements(text)
    for line in lines:
        if re.match(r"(source|at_mean_arrival|mean_clock_arrival)\b", line) or "at_mean_arrival" in line:
            misses.append(f"{label}: needs an outside script: {line[:60]}")
    written = clocks_of(lines)
    expected = clocks_of(statements(source_text))
    for name, definition in sorted(expected.items()):
        if written.get(name) != definition:
            misses.append(f"{label}: clock {name} is {written.get(name)}, not {definition}")
    for name in sorted(set(written) - set(expected)):
        misses.append(f"{label}: clock {name} is not in the project's constraints")
    if mode == "shift":
        for port in ("scan_mode", "scan_en"):
            if not any(re.fullmatch(rf"set_case_analysis 1 \[get_ports \{{?{port}\}}?\]", line) for line in lines):
                misses.append(f"{label}: {port} is not held at 1")
        return

    for antenna, (clock, port) in FORWARDED.items():
        if written.get(clock) != ("generated", True, ("dac_clk",), (port,)):
            misses.append(f"{label}: no combinational generated clock {clock} from dac_clk on {port}")
        for pin in [f"dac{antenna}_lane[{lane}]" for lane in range(8)] + [f"dac{antenna}_frame"]:
            for edge, side in product(("", "-clock_fall "), ("max", "min")):
                value = -SKEW_LIMIT_PS if side == "max" else SKEW_LIMIT_PS
                pattern = (rf"set_output_delay {re.escape(f'{value:.4f}')} -clock \[get_clocks \{{{clock}\}}\] "
                           rf"{edge}-{side} -add_delay \[get_ports \{{{re.escape(pin)}\}}\]")
                if not any(re.fullmatch(pattern, line) for line in lines):
                    misses.append(f"{label}: {pin} has no -{side} {value:g} ps {edge or 'rising '}output delay against {clock}")
        for kind, multiplier in (("setup", "0"), ("hold", "-1")):
            if not any(line.startswith(f"set_multicycle_path -{kind}") and "dac_clk" in line and clock in line
                       and "-through" in line and line.endswith(f" {multiplier}") for line in lines):
                misses.append(f"{label}: no {kind} multicycle {multiplier} from dac_clk through the selects to {clock}")

    bounded = set()
    hold_free = set()
    for line in lines:
        if line.startswith("set_max_delay") or line.startswith("set_false_path -hold"):
            head, _, tail = line.partition(" -to ")
            sources = names(head.partition("-from")[2])
            targets = names(tail) or ["*"]
            pairs = set(product(sources, targets))
            if line.startswith("set_max_delay"):
                if "-ignore_clock_latency" in line:
                    bounded |= pairs
            else:
                hold_free |= pairs
    for pair in CROSSINGS + [(port, "*") for port in RESET_INPUTS]:
        if pair not in bounded:
            misses.append(f"{label}: no set_max_delay -ignore_clock_latency from {pair[0]} to {pair[1]}")
        if pair not in hold_free:
            misses.append(f"{label}: no set_false_path -hold from {pair[0]} to {pair[1]}")


# Netlist, parasitics and layout

def check_netlist(text, top, ports, misses):
    module = re.search(rf"^module {re.escape(top)} \((.*?)\);", text, re.S | re.M)
    if not module:
        misses.append(f"netlist: no module {top}")
        return
    declared = set()
    for kind, width, names_text in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names_text.replace(",", " ").split():
            declared.update(expand(f"{name}[{width.strip()[1:-1]}]") if width else [name])
    for port in sorted(set(ports) - declared):
        misses.append(f"netlist: port {port} is not declared")
    if PHYSICAL_CELLS.search(text):
        misses.append("netlist: holds fill or tap cells")


def check_spef(corner, path, top, misses):
    with path.open(errors="replace") as file:
        head = file.read(4096)
    if f'*DESIGN "{top}"' not in head:
        misses.append(f"SPEF {corner}: not a SPEF of {top}")
    with path.open(errors="replace") as file:
        if not any(line.startswith("*D_NET") for line in file):
            misses.append(f"SPEF {corner}: no net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--interface", required=True, help="the interface page, whose port table is the reference")
    parser.add_argument("--constraints", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="the project's constraints of each mode")
    parser.add_argument("--edge-layers", nargs=2, required=True, metavar=("WEST_EAST", "NORTH_SOUTH"),
                        help="pin layer of the west and east edges, then of the north and south edges")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--signal-top", required=True, help="highest signal layer, blocked over the whole outline")
    args = parser.parse_args()

    folder = Path(args.views)
    top = args.top
    ports = interface_ports(args.interface)
    results = []

    misses = []
    text = read(folder / f"{top}.lef", misses)
    if text is not None:
        check_lef(text, top, ports, {"horizontal": args.edge_layers[0], "vertical": args.edge_layers[1]},
                  args.supply_layer, args.signal_top, misses)
    results.append(("abstract", f"{top}.lef", misses))

    models = {}
    for corner in CORNERS:
        misses = []
        text = read(folder / f"{top}_{corner}.lib", misses)
        if text is not None:
            models[corner] = check_liberty(corner, text, top, ports, misses)
        results.append((f"timing model {corner}", f"{top}_{corner}.lib", misses))
    if all(models.get(corner) for corner in CORNERS):
        misses = results[-1][2]
        for pin, slow in sorted(models["SS"].items()):
            fast = models["FF"].get(pin, {})
            if slow["direction"] == "output" and slow["first"] is not None and fast.get("first") is not None:
                if not fast["first"] < slow["first"]:
                    misses.append(f"Liberty FF: {pin} is no faster than at SS ({fast['first']} against {slow['first']} ps)")

    for mode, source in zip(MODES, args.constraints):
        misses = []
        text = read(folder / f"{top}_{mode}.sdc", misses)
        if text is not None:
            check_sdc(mode, text, Path(source).read_text(), misses)
        results.append((f"constraints {mode}", f"{top}_{mode}.sdc", misses))

    misses = []
    text = read(folder / f"{top}.v", misses)
    if text is not None:
        check_netlist(text, top, ports, misses)
    results.append(("netlist", f"{top}.v", misses))

    for corner in CORNERS:
        misses = []
        path = folder / f"{top}_{corner}.spef"
        if read(path, misses) is not None:
            check_spef(corner, path, top, misses)
        results.append((f"parasitics {corner}", path.name, misses))

    misses = []
    path = folder / f"{top}.gds"
    if not path.is_file() or path.stat().st_size == 0:
        misses.append(f"{path.name}: missing or empty")
    elif path.read_bytes()[:4] != b"\x00\x06\x00\x02":
        misses.append(f"{path.name}: no GDSII header")
    results.append(("layout", path.name, misses))

    failed = 0
    for view, name, misses in results:
        print(f"{view:<22} {name:<24} {'FAIL' if misses else 'pass'}")
        for miss in misses[:12]:
            print(f"    {miss}")
        if len(misses) > 12:
            print(f"    and {len(misses) - 12} more")
        failed += bool(misses)
    if failed:
        print(f"views: {failed} of {len(results)} views fail")
        return 1
    print(f"views: all {len(results)} views hold what the interface and the constraints give")
    return 0


if __name__ == "__main__":
    sys.exit(main())
