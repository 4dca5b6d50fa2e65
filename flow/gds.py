"""Streams the routed DEF to GDS with the layouts of the cells merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)

    # The platform's technology gives the layer map of the DEF's wires, pins
    # and labels. Its LEF paths count from the DEF's folder, so the LEFs are
    # named here in full, or the vias would be lost with only a warning.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        + glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))

    # Cell layouts
    # Each cell that a GDS holds takes its drawn layout in place of its LEF
    # view. The kit ships no layout of the fakerams, which stay empty cells
    # that sign-off takes as black boxes by their LEF pins.
    libraries = []
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 0
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()

    # A kit cell that no GDS holds, or any empty cell, means a layout was
    # not found for it.
    allowed = re.compile(args.allow_empty)
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if not allowed.fullmatch(name)
                     and (layout.cell(name).is_empty() or ("_ASAP7_75t_" in name and name not in drawn)))
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(args.out, writer)
    print(f"gds: {args.out}, top {top.name}, {len(list(top.each_inst()))} instances, {len(libraries)} cell libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
