#!/usr/bin/env python3
"""Cell counts of synthesized (and, where there is one, placed) netlists, one column per flow folder.

Usage: cell_counts.py FLOW_FOLDER..
"""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from floorplan import netlist  # noqa: E402


def counts(masters):
    cells = [master for master in masters if not master.startswith("TAPCELL")]
    return {
        "cells": len(cells),
        "registers": sum(bool(re.match(r"(DFF|SDF)", master)) for master in cells),
        "clock gates": sum(master.startswith("ICG") for master in cells),
        "macros": sum(master.startswith("fakeram") for master in cells),
        "SLVT share": f"{100 * sum(master.endswith('_SL') for master in cells) / len(cells):.1f}%",
    }


def placed(path):
    text = path.read_text()
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return re.findall(r"^\s*- \S+ (\S+)", body, re.M)


def main():
    columns = []
    for folder in map(pathlib.Path, sys.argv[1:]):
        column = {"folder": folder.name}
        column.update({f"synthesized {key}": value for key, value in counts(netlist(folder / "synth.v")[1]).items()})
        if (folder / "placed.def").is_file():
            placed_counts = counts(placed(folder / "placed.def"))
            column["placed cells"] = placed_counts["cells"]
            column["placed SLVT share"] = placed_counts["SLVT share"]
        columns.append(column)
    keys = [key for column in columns for key in column if key != "folder"]
    keys = list(dict.fromkeys(keys))
    print(f"{'':26}" + "".join(f"{column['folder']:>12}" for column in columns))
    for key in keys:
        print(f"{key:26}" + "".join(f"{str(column.get(key, '')):>12}" for column in columns))


if __name__ == "__main__":
    main()
