#!/usr/bin/env python3
"""Print the RTL files of the top for synthesis, packages first."""
import json
import pathlib
import sys


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    design = root / "design.json"
    if design.is_file():
        files = [name for name in json.loads(design.read_text())["files"] if name.startswith("rtl/")]
    else:
        found = sorted(path.relative_to(root).as_posix() for path in (root / "rtl").glob("*.sv"))
        files = [name for name in found if name.endswith("_pkg.sv")] + [name for name in found if not name.endswith("_pkg.sv")]
    if not files:
        sys.exit("sources.py: no RTL under rtl/")
    print(" ".join(files))


if __name__ == "__main__":
    main()
