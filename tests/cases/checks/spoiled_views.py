#!/usr/bin/env python3
"""Copy of a views folder with a lane pin on the wrong edge, an FF model with SS delays and no fwd_clk1 clock"""

import re
import sys
from pathlib import Path

source, target = (Path(name) for name in sys.argv[1:3])
top = sys.argv[3] if len(sys.argv) > 3 else "felgueiras"
target.mkdir(parents=True, exist_ok=True)
for path in source.iterdir():
    link = target / path.name
    if not link.exists():
        link.symlink_to(path.resolve())

# dac0_lane[3] moved to the west edge
lef = (source / f"{top}.lef").read_text()
pin = re.search(r"(  PIN dac0_lane\[3\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", lef, re.S)
if not pin:
    raise SystemExit(f"{source}: no pin dac0_lane[3]")
width = float(pin.group(4)) - float(pin.group(2))
lef = lef[:pin.start(2)] + f"0 {pin.group(3)} {width:.3f} {pin.group(5)}" + lef[pin.end(5):]

# FF model written with the slow libraries loaded
model = (source / f"{top}_SS.lib").read_text().replace(f"library ({top}_SS)", f"library ({top}_FF)")

# fwd_clk1 left undefined
constraints = (source / f"{top}_func.sdc").read_text()
kept = [line for line in constraints.splitlines() if not line.startswith("create_generated_clock -name fwd_clk1 ")]
if len(kept) == len(constraints.splitlines()):
    raise SystemExit(f"{source}: no generated clock fwd_clk1")

for name, text in ((f"{top}.lef", lef), (f"{top}_FF.lib", model), (f"{top}_func.sdc", "\n".join(kept) + "\n")):
    (target / name).unlink()
    (target / name).write_text(text)
