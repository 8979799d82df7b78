#!/usr/bin/env python3
import argparse
import sys

from netlist import BUFFER, FLOP, INVERTER, OUTPUT_PINS, Unreadable, cell_parts, read_design

ASYNCHRONOUS_PINS = ("SETN", "RESETN", "SET", "RESET", "CLR", "PRE")


def fanout_table(design):
    table = {}
    for (instance, pin), net in design.connections.items():
        if pin not in OUTPUT_PINS:
            table.setdefault(net, []).append((instance, pin))
    return table


def through_buffers(design, fanout, net):
    # the net and every net that buffers and inverters repeat it on
    nets = [net]
    sinks = []
    index = 0
    while index < len(nets):
        for instance, pin in fanout.get(nets[index], []):
            base, _ = cell_parts(design.instances[instance])
            if base is None:
                sinks.append((instance, pin, base))
            elif (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                output = design.connections.get((instance, "Y"))
                if output is not None and output not in nets:
                    nets.append(output)
            else:
                sinks.append((instance, pin, base))
        index += 1
    return nets, sinks


def main():
    parser = argparse.ArgumentParser(description="reset pins reach registers only through their synchronizers")
    parser.add_argument("netlist", help="structural Verilog of the block")
    parser.add_argument("--top", default=None)
    parser.add_argument("--reset", action="append", default=None, help="reset pin, active low (repeatable)")
    parser.add_argument("--test-mode", default="test_mode", help="the pin that bypasses the synchronizers")
    parser.add_argument("--handshake", action="append", default=None,
                        help="RESET=PORT: an output that the pin may force low directly (repeatable)")
    args = parser.parse_args()
    resets = args.reset or ["rst_n", "cfg_rst_n"]
    handshakes = {}
    for item in args.handshake or ["cfg_rst_n=cfg_in_ready_o", "cfg_rst_n=cfg_out_valid_o"]:
        reset, _, port = item.partition("=")
        handshakes.setdefault(reset, set()).add(port)

    try:
        design = read_design(args.netlist, args.top)
    except Unreadable as error:
        print(f"reset_assertion: {error}")
        return 2

    fanout = fanout_table(design)
    missing = [name for name in resets + [args.test_mode] if name not in design.ports]
    if missing:
        print(f"reset_assertion: {args.netlist}: no port {', '.join(missing)}")
        return 2
    test_nets, _ = through_buffers(design, fanout, args.test_mode)

    failures = []

    # no register is cleared or set without its clock
    ties = {net for net, driving in design.drivers().items()
            if any(cell_parts(design.instances[instance])[0].startswith("TIE") for instance, _ in driving)}
    for instance, master in sorted(design.instances.items()):
        base, _ = cell_parts(master)
        if base is None or not FLOP.match(base):
            continue
        for pin in ASYNCHRONOUS_PINS:
            net = design.connections.get((instance, pin))
            if net is not None and not net.startswith("1'b") and net not in ties:
                failures.append(f"{instance} ({master}) has its asynchronous {pin} on {net}")

    for reset in resets:
        nets, sinks = through_buffers(design, fanout, reset)
        first_stages = []
        for instance, pin, base in sinks:
            master = design.instances[instance]
            if base is None:
                failures.append(f"{reset} reaches {instance}/{pin}, a {master} that this check cannot judge")
            elif FLOP.match(base) and pin == "D":
                first_stages.append(instance)
            elif base.startswith("AO22") and pin in ("A2", "B2"):
                # the test bypass: the reset's AND term is opened only by test_mode
                partner = design.connections.get((instance, "A1" if pin == "A2" else "B1"))
                if partner not in test_nets:
                    failures.append(f"{reset} reaches {instance}/{pin}, whose term is not held by {args.test_mode}")
            elif pin.startswith("A") or pin.startswith("B"):
                output = design.connections.get((instance, "Y"))
                repeated, ends = through_buffers(design, fanout, output) if output else ([], [])
                ports = {net for net in repeated if net in design.ports}
                allowed = handshakes.get(reset, set())
                if ends or not ports or not ports <= allowed:
                    failures.append(f"{reset} reaches {instance}/{pin} ({master}), which drives more than {', '.join(sorted(allowed)) or 'no output'}")
            else:
                failures.append(f"{reset} reaches {instance}/{pin} ({master})")
        if len(first_stages) != 1:
            failures.append(f"{reset} reaches the data input of {len(first_stages)} registers, not one synchronizer: {', '.join(first_stages[:4])}")
        else:
            print(f"{reset}: one synchronizer first stage, {first_stages[0]}")

    for failure in failures:
        print(f"FAIL reset assertion: {failure}")
    if failures:
        return 1
    print(f"PASS reset assertion: {', '.join(resets)} reach registers only through their synchronizers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
