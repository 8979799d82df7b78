#!/usr/bin/env python3
"""Write (or check) a speed grade's design description: design.json with the core clock's period and target changed.

    grade_design.py PERIOD_NS OUT.json [--check]

The 1,100 MHz grade's sign-off configuration names designs/viana_tsc_1100.json, which this script writes from
design.json with clk at 0.909 ns; with --check it fails if the committed file differs from what it would write.
"""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("period_ns", type=float)
    parser.add_argument("out")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    source = pathlib.Path(args.design).read_text()
    design = json.loads(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {args.design} has {len(clocks)} entries for clk, not one")
    # the clock's line is replaced as text, so that the two files differ in that line alone
    line = json.dumps(clocks[0])
    if source.count(line) != 1:
        sys.exit(f"grade_design.py: {args.design} does not hold clk's entry on one line as {line}")
    graded = dict(clocks[0], period_ns=args.period_ns, target_ns=args.period_ns)
    text = source.replace(line, json.dumps(graded))
    check = json.loads(text)
    if [c for c in check["clocks"] if c["port"] == "clk"][0]["period_ns"] != args.period_ns:
        sys.exit("grade_design.py: the written description does not hold the period")
    out = pathlib.Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            sys.exit(f"grade_design.py: {out} is not design.json with clk at {args.period_ns} ns; run it without --check")
        print(f"{out}: design.json with clk at {args.period_ns} ns")
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
