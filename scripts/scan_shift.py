#!/usr/bin/env python3
"""Scan chains of a felgueiras netlist, the testbench that shifts through them, and its verdict"""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from rst_table import simple_table

REPO = Path(__file__).resolve().parents[1]
LIBRARY_GROUPS = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_SS_nldm_220123.lib"]
MACROS = ["fakeram7_256x256", "fakeram_256x64"]
PATTERN_EXTRA = 64

# Each scan_clk cycle starts on the rising edge; the inputs change a quarter
# period later and the outputs are sampled just before the next rising edge.
PERIOD_NS = 10.0
DRIVE_NS = 2.5
SAMPLE_NS = 9.0
RESULT = re.compile(r"^CHAIN (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first_bad (-?\d+)$")

# Cells a chain may pass: the input pin, the output pin and whether it inverts
PASS_CELLS = [(re.compile(r"^(BUF|HB)"), "A", "Y", False),
              (re.compile(r"^(INV|CKINV)"), "A", "Y", True)]
SCAN_FLOP = re.compile(r"^SDF([HL])x")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+([\w$]+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: no module")
        self.top = match.group(1)
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.read_statement(path, statement)

    def read_statement(self, path, statement):
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind != "wire":
                for name in names.split(","):
                    width = abs(int(high) - int(low)) + 1 if high is not None else 0
                    self.ports[unescape(name)] = (kind, width)
            return
        assignment = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement)
        if assignment:
            target, source = (unescape(name) for name in assignment.groups())
            self.alias[target] = source
            return
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise SystemExit(f"{path}: unreadable statement '{statement[:80]}'")
        master, name, body = instance.groups()
        name = unescape(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = unescape(net)
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, output_pin):
        self.output_pin = output_pin
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if output_pin(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


class Liberty:
    """Output pins of every cell, read from the Liberty files of the slow corner"""

    def __init__(self, paths):
        self.outputs = {}
        for path in paths:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                cell = pin = None
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        self.outputs.setdefault(cell, set())
                        continue
                    found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                        self.outputs[cell].add(pin)


def library_paths():
    platform = Path(os.environ.get("PLATFORM_DIR", ""))
    if not platform.is_dir():
        raise SystemExit("PLATFORM_DIR is not set to the ASAP7 platform")
    cells = [platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}"
             for vt in ("L", "R", "SL") for group in LIBRARY_GROUPS]
    macros = [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in cells + macros if not path.is_file()]
    if missing:
        raise SystemExit(f"missing Liberty files: {missing[0]}")
    return cells, macros


def pass_cell(master):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


def follow(netlist, net, scan_out):
    """Chain elements behind a net: scan flops by SI and the scan output, through buffers and inverters"""
    scan_out = netlist.resolve(scan_out)
    found = []
    todo = [(net, False)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            found.append(("port", net, inverted))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            passing = pass_cell(master)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif passing and pin == passing[0] and passing[1] in pins:
                todo.append((netlist.resolve(pins[passing[1]]), inverted ^ passing[2]))
    return found


def clock_inverted(netlist, net, memo, depth=0):
    """Whether scan_clk reaches a net inverted, walking back through the clock tree"""
    if net in memo:
        return memo[net]
    if net == "scan_clk":
        return False
    if depth > 64 or net not in netlist.drivers:
        return None
    name, _ = netlist.drivers[net]
    master, pins = netlist.cells[name]
    passing = pass_cell(master)
    if passing:
        result = clock_inverted(netlist, netlist.resolve(pins[passing[0]]), memo, depth + 1)
        if result is not None and passing[2]:
            result = not result
    elif master.startswith("ICG"):
        result = clock_inverted(netlist, netlist.resolve(pins["CLK"]), memo, depth + 1)
    elif master.startswith("AO"):
        # The scan mux at a clock root is an AO cell, which passes scan_clk
        # uninverted on one of its inputs.
        result = None
        for pin, source in sorted(pins.items()):
            if not netlist.output_pin(master, pin):
                result = clock_inverted(netlist, netlist.resolve(source), memo, depth + 1)
                if result is not None:
                    break
    else:
        result = None
    memo[net] = result
    return result


def shift_delay(edges):
    """Cycles from driving a bit into a chain to seeing it at the scan output, in scan_clk periods"""
    time = DRIVE_NS / PERIOD_NS
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1.0
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time - SAMPLE_NS / PERIOD_NS) + 1


def trace(netlist):
    chains = []
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    if width == 0 or netlist.ports.get("scan_out", ("output", 0))[1] != width:
        raise SystemExit("the netlist has no scan_in and scan_out buses of one width")
    memo = {}
    chained = set()
    for index in range(width):
        scan_out = f"scan_out[{index}]"
        net = netlist.resolve(f"scan_in[{index}]")
        flops = []
        inverted = False
        while True:
            found = follow(netlist, net, scan_out)
            if len(found) != 1:
                where = flops[-1][0] if flops else f"scan_in[{index}]"
                raise SystemExit(f"chain {index}: {len(found)} links after {where}")
            kind, name, link_inverted = found[0]
            inverted ^= link_inverted
            if kind == "port":
                break
            if name in chained:
                raise SystemExit(f"chain {index}: {name} is met a second time")
            chained.add(name)
            master, pins = netlist.cells[name]
            if "CLK" not in pins or "QN" not in pins:
                raise SystemExit(f"chain {index}: {name} has no clock or no output")
            clock = clock_inverted(netlist, netlist.resolve(pins["CLK"]), memo)
            if clock is None:
                raise SystemExit(f"chain {index}: scan_clk does not reach {name}")
            falling = (SCAN_FLOP.match(master).group(1) == "L") ^ clock
            flops.append((name, "fall" if falling else "rise"))
            inverted ^= True
            net = netlist.resolve(pins["QN"])
        chains.append({"index": index, "flops": flops, "inverted": inverted,
                       "delay": shift_delay([edge for _, edge in flops])})
    unchained = sum(1 for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in chained)
    return chains, unchained


ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(netlist, liberty, paths, folder):
    used = {master for master, _ in netlist.cells.values()}
    macros = set(MACROS)
    models = folder / "cells.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in paths]
                       + [f"write_verilog -noattr {models}"])
    with open(folder / "models.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"cell models: yosys failed, see {folder / 'models.log'}")
    modelled = set(re.findall(r"^module\s+(\S+)\s*\(", models.read_text(), flags=re.M))
    extra = []
    for master in sorted(used - modelled - macros):
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master in liberty.outputs:
            raise SystemExit(f"no simulation model for {master}")
        else:
            # Taps, fill and decap have no Liberty view and no signal pins.
            extra.append(f"module {master} ();\nendmodule\n")
    (folder / "extra_cells.v").write_text("".join(extra))


def write_testbench(netlist, chains, folder):
    cycles = max(chain["delay"] for chain in chains) + max(len(chain["flops"]) for chain in chains) + PATTERN_EXTRA
    lines = ["`timescale 1ns/1ps", "module felg_scan_tb;", ""]
    connections = []
    for port, (kind, width) in sorted(netlist.ports.items()):
        declared = f"[{width - 1}:0] " if width else ""
        if kind == "input":
            value = {"scan_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "hresetn": "1'b1",
                     "dac_rst_n": "1'b1"}.get(port, "'0")
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    count = len(chains)
    lines += [
        "",
        f"  {netlist.top} dut ({', '.join(connections)});",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int DELAY [CHAINS] = '{{{', '.join(str(chain['delay']) for chain in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(chain['inverted'])) for chain in chains)}}};",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknown [CHAINS];",
        "  int first_bad [CHAINS];",
        "  int failed;",
        "  bit [31:0] lfsr [CHAINS];",
        "",
        "  // Each chain gets its own pseudo-random stream, so that chains crossed",
        "  // with each other cannot pass.",
        "  initial begin",
        "    for (int i = 0; i < CHAINS; i++) begin",
        "      lfsr[i] = 32'h1d872b41 ^ (32'h9e3779b9 * (i + 1));",
        "      first_bad[i] = -1;",
        "    end",
        "    scan_clk = 1'b0;",
        "    #5;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_clk = 1'b1;",
        f"      #{DRIVE_NS};",
        "      for (int i = 0; i < CHAINS; i++) begin",
        "        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};",
        "        sent[i][cycle] = lfsr[i][0];",
        "        scan_in[i] = lfsr[i][0];",
        "      end",
        f"      #{PERIOD_NS / 2 - DRIVE_NS};",
        "      scan_clk = 1'b0;",
        f"      #{SAMPLE_NS - PERIOD_NS / 2};",
        "      for (int i = 0; i < CHAINS; i++) begin",
        "        if (cycle >= DELAY[i]) begin",
        "          checked[i]++;",
        "          if ($isunknown(scan_out[i])) begin",
        "            unknown[i]++;",
        "            if (first_bad[i] < 0) first_bad[i] = cycle;",
        "          end else if (scan_out[i] !== (sent[i][cycle - DELAY[i]] ^ INVERTED[i])) begin",
        "            mismatches[i]++;",
        "            if (first_bad[i] < 0) first_bad[i] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      #{PERIOD_NS - SAMPLE_NS};",
        "    end",
        "    for (int i = 0; i < CHAINS; i++) begin",
        "      $display(\"CHAIN %0d checked %0d mismatches %0d unknown %0d first_bad %0d\",",
        "               i, checked[i], mismatches[i], unknown[i], first_bad[i]);",
        "      if (mismatches[i] || unknown[i] || !checked[i]) failed++;",
        "    end",
        "    if (failed) $error(\"scan shift: %0d chains failed\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "felg_scan_tb.sv").write_text("\n".join(lines) + "\n")


def prepare(args):
    folder = Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        raise SystemExit(f"{netlist_path} does not exist")
    cell_libraries, macro_libraries = library_paths()
    liberty = Liberty(cell_libraries + macro_libraries)
    netlist = Netlist(netlist_path)
    netlist.index(lambda master, pin: pin in liberty.outputs.get(master, ()))
    missing = sorted({master for master, pins in netlist.cells.values() if pins and master not in liberty.outputs})
    if missing:
        raise SystemExit(f"no Liberty view of {', '.join(missing[:5])}")
    chains, unchained = trace(netlist)

    with open(folder / "chains.tsv", "w") as out:
        out.write(f"# {netlist_path}, {unchained} scan flops on no chain\n")
        for chain in chains:
            rising = sum(1 for _, edge in chain["flops"] if edge == "rise")
            out.write(f"{chain['index']}\t{len(chain['flops'])}\t{rising}\t{len(chain['flops']) - rising}\t"
                      f"{int(chain['inverted'])}\t{chain['delay']}\n")
    write_models(netlist, liberty, cell_libraries, folder)
    write_testbench(netlist, chains, folder)
    files = [f"-v {folder / 'cells.v'}", f"-v {folder / 'extra_cells.v'}"]
    files += [f"-v {REPO / 'tb' / 'models' / macro}.v" for macro in MACROS]
    files += [str(netlist_path.resolve()), str(folder / "felg_scan_tb.sv")]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan: {len(chains)} chains traced in {netlist_path}, {unchained} scan flops on no chain")


def verdict(args):
    folder = Path(args.folder)
    if not (folder / "chains.tsv").is_file():
        raise SystemExit(f"{folder / 'chains.tsv'} does not exist")
    facts = {}
    lines = (folder / "chains.tsv").read_text().splitlines()
    header = lines[0]
    for line in lines[1:]:
        index, flops, rising, falling, inverted, delay = (int(value) for value in line.split("\t"))
        facts[index] = (flops, rising, falling, inverted, delay)
    log = Path(args.log)
    if not log.is_file():
        raise SystemExit(f"{log} does not exist")
    results = {}
    for line in log.read_text().splitlines():
        if line.startswith("CHAIN "):
            match = RESULT.match(line.strip())
            if not match:
                raise SystemExit(f"{log}: unreadable line '{line}'")
            index, checked, mismatches, unknown, first_bad = (int(value) for value in match.groups())
            results[index] = (checked, mismatches, unknown, first_bad)
    if not facts or sorted(results) != sorted(facts):
        raise SystemExit(f"{log}: results for chains {sorted(results)}, traced {sorted(facts)}")

    rows = []
    failed = 0
    for index in sorted(facts):
        flops, rising, falling, inverted, delay = facts[index]
        checked, mismatches, unknown, first_bad = results[index]
        passed = checked > 0 and not mismatches and not unknown
        failed += not passed
        rows.append([index, flops, rising, falling, "yes" if inverted else "no", delay, checked, mismatches,
                     unknown, first_bad if first_bad >= 0 else "", "pass" if passed else "FAIL"])
    print(simple_table(["chain", "flops", "rising", "falling", "inverted", "delay", "checked", "mismatches",
                        "unknown", "first bad cycle", "result"], rows))
    print(f"scan: {header[2:]}")
    if failed:
        print(f"scan: {failed} of {len(rows)} chains failed to shift")
        return 1
    print(f"scan: all {len(rows)} chains shift")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the testbench and file list")
    first.add_argument("netlist")
    first.add_argument("folder")
    second = commands.add_parser("verdict", help="judge the simulation log")
    second.add_argument("folder")
    second.add_argument("log")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
