#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a pattern through every chain in simulation.

Usage: scan_shift.py NETLIST --out FOLDER [--chains 16] [--config-chain 15] [--threads N]

Exit 0 when every check passes, 1 when one fails, 2 when the check cannot run.
"""
import argparse
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, Unreadable, cell_parts, read_design
from power_ratio import Failed, cell_models, verilate

HERE = Path(__file__).resolve().parent
BENCH = HERE.parent / "tests" / "scan_shift_tb.sv"
TOP = "viana_tsc"
FIRST_STAGE = re.compile(r"sync\.first\b")
MAX_SCAN_ENABLE_FANOUT = 100
# bits compared at each scan_out beyond the chain's own length, so that every flop carries both values many times
EXTRA_CYCLES = 1024


class Netlist:
    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.driver = {}
        for (instance, pin), net in design.connections.items():
            base, _ = cell_parts(design.instances[instance])
            if base is None:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))

    def base(self, instance):
        return cell_parts(self.design.instances[instance])[0]

    def pin(self, instance, name):
        return self.design.connections.get((instance, name))

    def is_repeater(self, instance):
        base = self.base(instance)
        return bool(BUFFER.match(base) or INVERTER.match(base))

    def is_scan_flop(self, instance):
        base = self.base(instance)
        return base is not None and base.startswith("SDF")

    def port_net(self, name):
        # the netlist writer may keep a port's name for its net or connect it by assign
        return self.design.port_nets.get(name, name) if hasattr(self.design, "port_nets") else name

    # the next scan pin (a flop's SI or an output port) behind a net, through buffers and inverters only
    def follow(self, net, outputs):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inversions))
            for instance, pin in self.loads.get(net, []):
                if self.is_scan_flop(instance) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif self.is_repeater(instance) and pin == "A":
                    out = self.pin(instance, "Y")
                    if out:
                        frontier.append((out, inversions + (1 if INVERTER.match(self.base(instance)) else 0)))
        return found

    # the clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, net, inputs):
        for _ in range(64):
            if net in inputs:
                return inputs[net]
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, _ = driver
            base = self.base(instance)
            if CLOCK_GATE.match(base):
                net = self.pin(instance, "CLK")
            elif self.is_repeater(instance):
                net = self.pin(instance, "A")
            else:
                return None
        return None


def trace(netlist, chains, problems):
    design = netlist.design
    inputs = {netlist.port_net(f"scan_in[{k}]"): k for k in range(chains)}
    outputs = {netlist.port_net(f"scan_out[{k}]"): k for k in range(chains)}
    found = []
    for k in range(chains):
        flops = []
        inversions = 0
        net = netlist.port_net(f"scan_in[{k}]")
        while True:
            steps = netlist.follow(net, outputs)
            if len(steps) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
                last = flops[-1] if flops else f"scan_in[{k}]"
                problems.append(f"chain {k}: after {last} the chain reaches {what}, not exactly one scan pin")
                flops = None
                break
            kind, name, inverted = steps[0]
            inversions += inverted
            if kind == "port":
                if name != k:
                    problems.append(f"chain {k}: ends on scan_out[{name}]")
                    flops = None
                break
            if name in flops:
                problems.append(f"chain {k}: loops at {name}")
                flops = None
                break
            flops.append(name)
            inversions += 1
            net = netlist.pin(name, "QN")
        found.append((flops, inversions % 2))
    return found


def check_structure(netlist, chains, config_chain, traced, problems):
    design = netlist.design
    inputs = {netlist.port_net(name): name for name in ("clk", "cfg_clk")}
    lines = []
    every = [instance for instance in design.instances if netlist.is_scan_flop(instance)]
    stitched = Counter()
    for k, (flops, polarity) in enumerate(traced):
        if flops is None:
            lines.append(f"chain {k:2d}: broken")
            continue
        clocks = Counter(netlist.clock_port(netlist.pin(flop, "CLK"), inputs) for flop in flops)
        want = "cfg_clk" if k == config_chain else "clk"
        if set(clocks) != {want}:
            problems.append(f"chain {k}: clocked by {dict(clocks)}, not {want} alone")
        if not flops:
            problems.append(f"chain {k}: holds no flop")
        elif FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {k}: ends on the synchronizer first stage {flops[-1]}")
        stitched.update(flops)
        lines.append(f"chain {k:2d}: {len(flops):4d} flops on {want:7s} {'inverting' if polarity else 'upright':9s} "
                     f"last {flops[-1] if flops else '-'}")
    unchained = [flop for flop in every if flop not in stitched]
    twice = [flop for flop, count in stitched.items() if count > 1]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops in two chains, such as {twice[0]}")
    lines.append(f"scan flops: {len(every)}, in chains: {sum(stitched.values())}")

    # scan_en reaches every scan flop's SE upright, through a tree of buffers and inverter pairs
    enable = netlist.port_net("scan_en")
    fanouts = []
    reached = set()
    inverted = set()
    repeaters = 0
    frontier = [(enable, 0)]
    while frontier:
        net, parity = frontier.pop()
        loads = netlist.loads.get(net, [])
        fanouts.append(len(loads))
        for instance, pin in loads:
            if netlist.is_repeater(instance) and pin == "A":
                repeaters += 1
                frontier.append((netlist.pin(instance, "Y"), parity ^ bool(INVERTER.match(netlist.base(instance)))))
            elif pin == "SE" and netlist.is_scan_flop(instance):
                (inverted if parity else reached).add(instance)
    missing = [flop for flop in every if flop not in reached]
    if inverted:
        problems.append(f"scan_en: {len(inverted)} scan flops see it inverted, such as {sorted(inverted)[0]}")
    if missing:
        problems.append(f"scan_en: {len(missing)} scan flops not on its tree, such as {missing[0]}")
    if max(fanouts) > MAX_SCAN_ENABLE_FANOUT:
        problems.append(f"scan_en: a net of its tree drives {max(fanouts)} pins, over {MAX_SCAN_ENABLE_FANOUT}")
    if len(netlist.loads.get(enable, [])) > 4:
        problems.append(f"scan_en: the port drives {len(netlist.loads.get(enable, []))} pins with no buffer between")
    lines.append(f"scan_en: {repeaters} buffers and inverters, largest fanout {max(fanouts)}, {len(reached)} SE pins")
    return lines


def write_vectors(out, traced, seed):
    lengths = [len(flops) if flops else 0 for flops, _ in traced]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [generator.getrandbits(len(traced)) for _ in range(cycles)]
    expect = []
    check = []
    for cycle in range(cycles):
        value = 0
        mask = 0
        for k, (flops, polarity) in enumerate(traced):
            if flops is None or cycle < len(flops):
                continue
            value |= (((pattern[cycle - len(flops)] >> k) & 1) ^ polarity) << k
            mask |= 1 << k
        expect.append(value)
        check.append(mask)
    for name, words in (("pattern", pattern), ("expect", expect), ("check", check)):
        (out / f"{name}.hex").write_text("".join(f"{word:04x}\n" for word in words))
    return cycles


def simulate(args, out, netlist_path, cycles):
    flavours = sorted({vt for master in read_design(netlist_path).instances.values()
                       for vt in [cell_parts(master)[1]] if vt})
    models = cell_models(out, flavours)
    sources = [models, *args.models, netlist_path, BENCH]

    class Options:
        verilator = args.verilator
        verilator_flags = []
        threads = args.threads

    binary = Path(verilate(Options, out, "scan_shift_tb", sources, "scan_shift", trace=False)).resolve()
    log = out / "simulation.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(binary), f"+cycles={cycles}", "+verilator+rand+reset+2"], cwd=out,
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist: structure and a shift simulation.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--config-chain", type=int, default=15)
    parser.add_argument("--models", nargs="*", default=[str(HERE.parent / "sim" / "fakeram_256x64.v"),
                                                          str(HERE.parent / "sim" / "fakeram_256x128.v")])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist).resolve()
    try:
        netlist = Netlist(read_design(netlist_path, TOP))
    except Unreadable as error:
        print(f"scan_shift: {error}")
        return 2
    if not any(netlist.is_scan_flop(instance) for instance in netlist.design.instances):
        print(f"scan_shift: {netlist_path} holds no scan flop")
        return 2

    problems = []
    traced = trace(netlist, args.chains, problems)
    for line in check_structure(netlist, args.chains, args.config_chain, traced, problems):
        print(line)

    # the chains that traced are shifted even where others did not, so that a fault shows in simulation too
    cycles = write_vectors(out, traced, args.seed)
    try:
        code, text = simulate(args, out, netlist_path, cycles)
    except (Failed, OSError) as error:
        print(f"scan_shift: {error}")
        return 2
    mismatch = re.findall(r"^chain (\d+): (\d+) of (\d+) bits wrong", text, re.M)
    for chain, wrong, total in mismatch:
        if int(wrong):
            problems.append(f"chain {chain}: {wrong} of {total} shifted bits wrong at scan_out")
    if "SHIFT DONE" not in text:
        problems.append(f"simulation did not finish (exit {code}); see {out / 'simulation.log'}")
    print(f"shift simulation: {cycles} cycles, scan_en = 1, test_mode = 1, {len(mismatch)} chains compared")

    for problem in problems:
        print(f"FAIL {problem}")
    print("SCAN FAIL" if problems else "SCAN PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
