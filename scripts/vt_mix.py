#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import PHYSICAL, Unreadable, cell_parts, read_design


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a netlist or DEF.")
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--macros", default=r"^fakeram", help="regular expression for macro masters")
    args = parser.parse_args()

    try:
        design = read_design(args.design, args.top)
    except Unreadable as error:
        print(f"vt_mix: {error}")
        return 2

    flavours = Counter()
    physical = 0
    macros = Counter()
    unknown = Counter()
    for master in design.instances.values():
        base, vt = cell_parts(master)
        if base is None:
            if re.search(args.macros, master):
                macros[master] += 1
            else:
                unknown[master] += 1
        elif PHYSICAL.match(base):
            physical += 1
        else:
            flavours[vt] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt_mix: {args.design}: cells of no known library: {names}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_mix: {args.design}: no standard cells")
        return 2

    print(f"{args.design}: {total} standard cells, not counting {physical} tap, fill and decap cells and {sum(macros.values())} macros")
    print(f"{'flavour':10} {'cells':>8} {'share':>8}")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"{label:10} {flavours[vt]:8d} {100 * flavours[vt] / total:7.2f}%")

    share = 100 * flavours["SL"] / total
    if share > args.max_slvt_pct:
        print(f"FAIL vt mix: {share:.2f}% SLVT, above {args.max_slvt_pct:g}%")
        return 1
    print(f"PASS vt mix: {share:.2f}% SLVT, at most {args.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
