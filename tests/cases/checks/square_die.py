#!/usr/bin/env python3
"""Copy of a DEF whose die is made square, with the rows left as they are"""

import re
import sys
from pathlib import Path

source, target = (Path(name) for name in sys.argv[1:3])
text = source.read_text()
match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, flags=re.M)
if not match:
    raise SystemExit(f"{source}: no rectangular DIEAREA")
x0, y0, x1, y1 = (int(value) for value in match.groups())
side = max(x1 - x0, y1 - y0)
target.write_text(text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + side} {y0 + side} ) ;" + text[match.end():])
