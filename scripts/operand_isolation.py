#!/usr/bin/env python3
import argparse
import re
import sys
from statistics import median

from netlist import FLOP, Unreadable, cell_parts, read_design
from vcd import read_activity

SUFFIX = re.compile(r"(\$_\w+_|_reg)$")


def register_nets(design):
    # register name, its output net in the trace, and whether that net is inverted
    found = {}
    for instance, master in design.instances.items():
        base, _ = cell_parts(master)
        if base is None or not FLOP.match(base):
            continue
        name = SUFFIX.sub("", instance)
        if (instance, "Q") in design.connections:
            found[name] = (design.connections[(instance, "Q")], False)
        elif (instance, "QN") in design.connections:
            found[name] = (design.connections[(instance, "QN")], True)
    return found


def intervals(initial, changes, inverted, start, end):
    # spans in which the mode bit is set
    spans = []
    begin = start if initial in "01" and (initial == "1") != inverted else None
    for time, value in changes:
        on = (value == "1") != inverted
        if on and begin is None:
            begin = time
        elif not on and begin is not None:
            spans.append((begin, time))
            begin = None
    if begin is not None:
        spans.append((begin, end))
    return spans


def main():
    parser = argparse.ArgumentParser(description="Toggles at the multiplier inputs of the lanes that half rate disables.")
    parser.add_argument("trace", help="VCD of the partial-load run (RTL or netlist)")
    parser.add_argument("--scope", default="power_replay.dut", help="the design's scope in the trace")
    parser.add_argument("--netlist", help="gate netlist of a netlist trace, to find the registers' output nets")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--lane", default=r"^g_lane\[(\d+)\]\.u_lane\.", help="lane prefix, with the lane number as group 1")
    parser.add_argument("--inputs", default=r"^(operand|active)\[", help="multiplier input registers, after the lane prefix")
    parser.add_argument("--mode", default=r"(^|\.)half_rate$", help="the half-rate mode register; the shortest name is taken")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--disabled", default="1,3,5,7", help="lanes that half rate disables")
    parser.add_argument("--settle-cycles", type=int, default=8, help="cycles from the mode bit to the lanes' gates")
    args = parser.parse_args()

    lane_pattern = re.compile(args.lane)
    input_pattern = re.compile(args.inputs)
    mode_pattern = re.compile(args.mode)
    disabled = {int(lane) for lane in args.disabled.split(",")}
    if not disabled or max(disabled) >= args.lanes:
        print(f"operand_isolation: the disabled lanes {args.disabled} are not among the {args.lanes} lanes")
        return 2

    def lane_of(name):
        match = lane_pattern.match(name)
        if match and input_pattern.match(name[match.end():]):
            return int(match[1])
        return None

    try:
        if args.netlist:
            registers = register_nets(read_design(args.netlist, args.top))
            probes = {net: (lane_of(name), inverted) for name, (net, inverted) in registers.items() if lane_of(name) is not None}
            modes = [(net, inverted) for name, (net, inverted) in registers.items() if mode_pattern.search(name)]
            labels = {net: f"{name} (net {net})" for name, (net, _) in registers.items() if mode_pattern.search(name)}
        else:
            probes = None
            modes = None
            labels = {}

        def wanted(name):
            if name == args.clock:
                return True
            if probes is not None:
                return name in probes or any(name == net for net, _ in modes)
            return lane_of(name) is not None or bool(mode_pattern.search(name))

        activity = read_activity(args.trace, args.scope, keep=wanted, record=wanted)
    except Unreadable as error:
        print(f"operand_isolation: {error}")
        return 2

    if probes is None:
        probes = {name: (lane_of(name), False) for name in activity.toggles if lane_of(name) is not None}
        modes = [(name, False) for name in activity.toggles if mode_pattern.search(name)]
    untraced = [net for net in probes if net not in activity.toggles]
    if untraced:
        print(f"operand_isolation: {args.trace}: {len(untraced)} register outputs are not in the trace, such as {untraced[0]}")
        return 2
    modes = [(name, inverted) for name, inverted in modes if name in activity.changes]
    shortest = min((name.count(".") for name, _ in modes), default=0)
    modes = [(name, inverted) for name, inverted in modes if name.count(".") == shortest]
    if len(modes) != 1:
        print(f"operand_isolation: {args.trace}: {len(modes)} signals match the mode pattern {args.mode}, not one")
        return 2
    edges = [time for time, value in activity.changes.get(args.clock, []) if value == "1"]
    if len(edges) < 3:
        print(f"operand_isolation: {args.trace}: the clock {args.clock} does not run")
        return 2
    period = median(later - earlier for earlier, later in zip(edges, edges[1:]))
    mode, inverted = modes[0]
    spans = [(begin + args.settle_cycles * period, end)
             for begin, end in intervals(activity.initial[mode], activity.changes[mode], inverted,
                                           activity.start_ns, activity.end_ns)]
    spans = [(begin, end) for begin, end in spans if end > begin]
    if not spans:
        print(f"operand_isolation: {args.trace}: half rate ({labels.get(mode, mode)}) is never set for longer than {args.settle_cycles} cycles")
        return 2

    bits = {}
    toggles = {}
    for name, (lane, _) in probes.items():
        bits[lane] = bits.get(lane, 0) + 1
        count = sum(1 for time, _ in activity.changes.get(name, []) if any(begin < time <= end for begin, end in spans))
        toggles[lane] = toggles.get(lane, 0) + count
    missing = sorted(lane for lane in range(args.lanes) if lane not in bits)
    if missing:
        print(f"operand_isolation: {args.trace}: no multiplier input registers found for lanes {missing}")
        return 2

    covered = sum(end - begin for begin, end in spans)
    print(f"{args.trace}: half rate by {labels.get(mode, mode)}, {covered / period:.0f} cycles judged from {args.settle_cycles} cycles after it is set")
    print(f"{'lane':6} {'state':10} {'bits':>6} {'toggles':>9}")
    for lane in sorted(bits):
        state = "disabled" if lane in disabled else "running"
        print(f"{lane:<6} {state:10} {bits[lane]:6d} {toggles[lane]:9d}")
    if not any(toggles[lane] for lane in bits if lane not in disabled):
        print("operand_isolation: the running lanes show no toggles either, so the trace cannot show isolation")
        return 2
    leaking = [lane for lane in sorted(disabled) if toggles[lane]]
    if leaking:
        print(f"FAIL operand isolation: lanes {leaking} toggle their multiplier inputs at half rate")
        return 1
    print("PASS operand isolation: no toggles at the multiplier inputs of the disabled lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
