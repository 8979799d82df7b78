#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from netlist import Unreadable, def_section, def_units, read_lef_sizes, read_text

FILL = re.compile(r"^(FILLER|DECAP)")


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF: standard cells, taps and macros over the core.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--target", type=float, required=True, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, in percentage points")
    parser.add_argument("--lef", action="append", help="LEF with the cells and macros (default: every LEF of the kit)")
    args = parser.parse_args()

    try:
        text = read_text(args.def_file)
        per_micron = def_units(text, args.def_file)
        sizes, sites = read_lef_sizes(args.lef or kit_lefs())
        _, components = def_section(text, "COMPONENTS", args.def_file)
        rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)
        if not rows:
            raise Unreadable(f"{args.def_file}: no ROW, so no core")
        left = bottom = float("inf")
        right = top = float("-inf")
        for site, x, y, across, up in rows:
            if site not in sites:
                raise Unreadable(f"{args.def_file}: the site {site} is in no LEF given")
            width, height = sites[site]
            x, y = int(x) / per_micron, int(y) / per_micron
            left, bottom = min(left, x), min(bottom, y)
            right, top = max(right, x + int(across) * width), max(top, y + int(up) * height)
        core = (right - left) * (top - bottom)

        areas = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
        unplaced = 0
        for record in components:
            words = record.split()
            master = words[2]
            if master not in sizes:
                raise Unreadable(f"{args.def_file}: the master {master} is in no LEF given")
            width, height, kind = sizes[master]
            group = "macros" if kind == "BLOCK" else "fill" if FILL.match(master) else "cells"
            areas[group] += width * height
            if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", record):
                unplaced += 1
    except Unreadable as error:
        print(f"utilization: {error}")
        return 2

    used = areas["cells"] + areas["macros"]
    share = 100 * used / core
    print(f"{args.def_file}: core {right - left:.2f} x {top - bottom:.2f} um, {core:.1f} um2")
    print(f"{'part':24} {'um2':>10} {'share':>8}")
    print(f"{'standard cells and taps':24} {areas['cells']:10.1f} {100 * areas['cells'] / core:7.2f}%")
    print(f"{'macros':24} {areas['macros']:10.1f} {100 * areas['macros'] / core:7.2f}%")
    print(f"{'fill and decap, not counted':28} {areas['fill']:6.1f}")
    if unplaced:
        print(f"note: {unplaced} components are not placed")
    if abs(share - args.target) > args.tolerance:
        print(f"FAIL utilization: {share:.2f}%, target {args.target:g}% within {args.tolerance:g} points")
        return 1
    print(f"PASS utilization: {share:.2f}%, target {args.target:g}% within {args.tolerance:g} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
