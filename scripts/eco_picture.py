#!/usr/bin/env python3
"""Picture of an ECO's corner of the layout: the cells it added against the released ones.

Reads the placed cells of a DEF in a window around the ECO's cells and draws
each as a box, the ECO's in red, the converter output stage in blue, macros
in pale blue and the rest in grey, without wires, so that the new cells can be told apart.
"""

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
SIZE = re.compile(r"^MACRO (\S+)\s*$|^\s*SIZE ([\d.]+) BY ([\d.]+) ;")
KINDS = {"macro": 0xd8e4f0, "released": 0xb0b0b0, "output": 0x2060d0, "added": 0xe02020}
OUTPUT_STAGE = re.compile(r"u_dac\.(u_out[01]\.|lane[01]_|frame_|fwd_)")


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            match = SIZE.match(line)
            if match and match.group(1):
                master = match.group(1)
            elif match and master:
                sizes[master] = (float(match.group(2)), float(match.group(3)))
                master = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True, help="regular expression of the ECO's cell names")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the ECO's cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    added = re.compile(args.added)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for line in text[start:end].splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, _ = match.groups()
        if master.startswith("FILLER") or master not in sizes:
            continue
        width, height = sizes[master]
        kind = ("added" if added.search(name) else "output" if OUTPUT_STAGE.search(name)
                else "macro" if master.startswith("fakeram") else "released")
        cells.append((kind, int(x) / units, int(y) / units, width, height))
    new = [cell for cell in cells if cell[0] == "added"]
    if not new:
        raise SystemExit(f"eco_picture: no cell of {args.def_file} matches {args.added}")
    left = min(cell[1] for cell in new) - args.margin
    right = max(cell[1] + cell[3] for cell in new) + args.margin
    bottom = min(cell[2] for cell in new) - args.margin
    top = max(cell[2] + cell[4] for cell in new) + args.margin

    layout = kdb.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(KINDS, 1)}
    for kind, x, y, width, height in cells:
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        box = kdb.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01)
        top_cell.shapes(layers[kind]).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind, colour in KINDS.items():
        properties = klay.LayerProperties()
        properties.source = f"{list(KINDS).index(kind) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.visible = True
        view.insert_layer(view.end_layers(), properties)
    height = int(args.width * (top - bottom) / (right - left))
    view.resize(args.width, height)
    view.zoom_box(kdb.DBox(left, bottom, right, top))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(new)} added cells in {right - left:.1f} x {top - bottom:.1f} um, {args.out}")


if __name__ == "__main__":
    main()
