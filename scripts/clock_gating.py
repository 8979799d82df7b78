#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, Unreadable, cell_parts, read_design


def clock_source(design, drivers, net, known):
    seen = []
    while True:
        if net in known:
            result = known[net]
            break
        seen.append(net)
        if len(seen) > 200:
            result = "loop"
            break
        if net.startswith("1'b"):
            result = "constant"
            break
        driving = drivers.get(net, [])
        if len(driving) != 1:
            result = "clock port" if net in design.ports and not driving else "undriven" if not driving else "several drivers"
            break
        instance, pin = driving[0]
        base, _ = cell_parts(design.instances[instance])
        if CLOCK_GATE.match(base) and pin == "GCLK":
            enable = design.connections.get((instance, "ENA"), "1'b1")
            tie = drivers.get(enable, [("", "")])[0][0]
            tied = enable == "1'b1" or (tie and cell_parts(design.instances[tie])[0].startswith("TIEHI"))
            result = "gate held open" if tied else "gate"
            break
        if BUFFER.match(base) or INVERTER.match(base):
            net = design.connections.get((instance, "A"))
            if net is None:
                result = "unconnected"
                break
            continue
        result = f"{base} output"
        break
    for name in seen:
        known[name] = result
    return result


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of the block's own flops clocked through a clock gate.")
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--exclude", default=r"u_through|tsc_through|dac_",
                        help="flops whose name or D/Q nets match are not the block's own (the through-bus stages)")
    args = parser.parse_args()

    try:
        design = read_design(args.design, args.top)
    except Unreadable as error:
        print(f"clock_gating: {error}")
        return 2

    drivers = design.drivers()
    known = {}
    excluded = 0
    sources = Counter()
    ungated = Counter()
    examples = []
    for instance, master in sorted(design.instances.items()):
        base, _ = cell_parts(master)
        if base is None or not FLOP.match(base):
            continue
        nets = [design.connections.get((instance, pin), "") for pin in ("D", "Q", "QN")]
        if any(re.search(args.exclude, name) for name in [instance, *nets]):
            excluded += 1
            continue
        clock = design.connections.get((instance, "CLK"))
        source = "no clock pin" if clock is None else clock_source(design, drivers, clock, known)
        sources[source] += 1
        if source != "gate":
            ungated[unit_of(instance)] += 1
            if len(examples) < 8:
                examples.append(f"{instance} ({source})")

    own = sum(sources.values())
    if own == 0:
        print(f"clock_gating: {args.design}: no flops of the block found")
        return 2
    share = 100 * sources["gate"] / own
    print(f"{args.design}: {own} own flops, {excluded} through-bus flops left out")
    print(f"{'clock source':24} {'flops':>8}")
    for source, count in sources.most_common():
        print(f"{source:24} {count:8d}")
    if ungated:
        print(f"{'ungated, by unit':24} {'flops':>8}")
        for unit, count in ungated.most_common(12):
            print(f"{unit:24} {count:8d}")
        print("for example: " + ", ".join(examples))
    if share < args.min_pct:
        print(f"FAIL clock gating: {share:.2f}% of own flops behind a clock gate, below {args.min_pct:g}%")
        return 1
    print(f"PASS clock gating: {share:.2f}% of own flops behind a clock gate, at least {args.min_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
