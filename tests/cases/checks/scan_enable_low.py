#!/usr/bin/env python3
"""Copy of a netlist in which one scan flop has its scan enable tied low"""

import re
import sys
from pathlib import Path

source, target = (Path(name) for name in sys.argv[1:3])
text = source.read_text()
flops = list(re.finditer(r"\bSDF[HL]x\w+\s+(\\\S+|\S+)\s*\(", text))
if len(flops) < 2:
    raise SystemExit(f"{source}: no scan flops")
start = flops[len(flops) // 2].start()
end = text.index(";", start)
cell = text[start:end]
spoiled, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", cell)
if count != 1:
    raise SystemExit(f"{source}: no SE pin on {cell[:60]}")
target.write_text(text[:start] + spoiled + text[end:])
print(f"scan enable tied low on {flops[len(flops) // 2].group(1).strip()}")
