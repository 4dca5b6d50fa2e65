#!/usr/bin/env python3
"""Patched copy of the sources for an ECO.

Copies the RTL, the bench, the constraints and the design descriptions into
the ECO's source folder, applies the ECO's patches there in name order, and
writes each description again with its RTL and bench files in the copy. The
released sources are never touched. A patch that does not apply fails.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "constraints", "design.json", "designs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("patches", nargs="+", type=Path)
    args = parser.parse_args()

    out = args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-s",
                                 "-d", str(out), "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply\n{result.stdout}{result.stderr}")
        leftovers = sorted(str(path) for path in out.rglob("*.rej")) + sorted(str(path) for path in out.rglob("*.orig"))
        if leftovers:
            sys.exit(f"eco_source: {patch} left {' '.join(leftovers)}")

    # Descriptions name their files from the project's root
    for description in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        design = json.loads(description.read_text())
        design["files"] = [f"{out}/{name}" for name in design["files"]]
        design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
        description.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
