#!/usr/bin/env python3
"""The power of each workload split by unit and by kind, from each cell's power as the timer reports it.

Usage: power_breakdown.py DESIGN.def POWER_OUT [--out FILE.rst] [--workloads ...]

POWER_OUT is a folder of power_ratio.py --breakdown, with NAME.instances.txt for each workload. Units come from
the cells' names (the synthesized hierarchy); a cell whose name holds no unit (a repair buffer) takes the unit of
the cells that it drives, failing that of those that drive it. Clock-tree buffers are a unit of their own. Kinds:
the clock network (clock buffers and clock gates, with the wire that they drive), register internal (a flop's own
power, its clock pin included) and output switching, combinational internal and switching, and leakage.

The clock network is also split by the outermost gate above each cell, into gates and buffers at that gate's own
level and those below a further gate, which shows what switches above the leaf gates.
The partial-load column is compared with idle plus half of full load's part above idle, unit by unit.
Exit 2 when a file is missing or a line of a report cannot be read.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, PHYSICAL, Unreadable, cell_parts, read_design

WORKLOADS = ("full_load", "partial_load", "idle")
CLOCK_PORTS = ("clk", "cfg_clk")
UNITS = ["input stage"] + [f"lane {lane}" for lane in range(8)] + [
    "correlator", "history", "LMS", "loader", "configuration", "through bus", "clock tree", "spare cells", "top level"]
NAMED = [
    (re.compile(r"^g_lane\[(\d+)\]\."), None),
    (re.compile(r"^u_input\."), "input stage"),
    (re.compile(r"^u_correlator\."), "correlator"),
    (re.compile(r"^u_history\."), "history"),
    (re.compile(r"^u_lms\."), "LMS"),
    (re.compile(r"^u_loader\."), "loader"),
    (re.compile(r"^u_(cfg_stream|cfg_cdc|regs)\."), "configuration"),
    (re.compile(r"^u_through\."), "through bus"),
    (re.compile(r"^(clkbuf_|clkload)"), "clock tree"),
    (re.compile(r"^spare_g\d+_"), "spare cells"),
    (re.compile(r"^(u_\w+_gate\b|u_core_reset\.|u_config_reset\.|estimator_hold|odd_flight|flight|odd_applied|applied)"),
     "top level"),
]
KINDS = ["clock network", "register internal", "register switching", "combinational internal",
         "combinational switching", "leakage"]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")


def named_unit(name):
    for pattern, unit in NAMED:
        found = pattern.match(name)
        if found:
            return unit if unit else f"lane {found[1]}"
    return None


def read_instances(path):
    """Each cell's internal, switching and leakage power in W, from report_power -instances."""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    found = {}
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or set(line.strip()) <= set("-"):
            continue
        if re.match(r"^\s*Internal\s+Switching\s+Leakage\s+Total", line) or re.match(r"^\s*Power\s+Power", line) or \
                re.match(r"^\s*\(Watts\)", line):
            header = True
            continue
        row = ROW.match(line)
        if not row:
            raise Unreadable(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
        found[row[5].replace("\\", "")] = tuple(float(row[index]) for index in (1, 2, 3))
    if not header or not found:
        raise Unreadable(f"{path}: no report of cells")
    return found


class Structure:
    """Units, kinds and clock domains of the design's cells."""

    def __init__(self, design):
        self.design = design
        self.cells = {name: master for name, master in design.instances.items()
                      if not PHYSICAL.match(master)}
        drivers = {}
        sinks = collections.defaultdict(list)
        for (instance, pin), net in design.connections.items():
            if instance not in self.cells:
                continue
            base, _ = cell_parts(self.cells[instance])
            if base is not None and pin in ("Y", "Q", "QN", "GCLK", "CON", "SN"):
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
        self.drivers = drivers
        self.sinks = sinks
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for (instance, pin), net in design.connections.items():
            if instance not in self.cells:
                continue
            if drivers.get(net) == (instance, pin):
                self.outputs[instance].append(net)
            else:
                self.inputs[instance].append((pin, net))
        self.clock_cells, self.gates_above = self.clock_network()
        self.units = self.assign_units()

    def clock_network(self):
        """Cells that carry a clock (buffers, inverters and gates from a clock port), with the gates above each."""
        found = {}
        frontier = [(port, ()) for port in CLOCK_PORTS]
        while frontier:
            net, gates = frontier.pop()
            for instance, pin in self.sinks.get(net, []):
                base, _ = cell_parts(self.cells[instance])
                if base is None or instance in found:
                    continue
                if CLOCK_GATE.match(base) and pin == "CLK":
                    found[instance] = gates
                    frontier += [(out, gates + (instance,)) for out in self.outputs[instance]]
                elif (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                    found[instance] = gates
                    frontier += [(out, gates) for out in self.outputs[instance]]
        return set(found), found

    def assign_units(self):
        units = {name: named_unit(name) for name in self.cells}
        for name in self.clock_cells:
            if units[name] is None:
                units[name] = "clock tree"
        fanout = collections.defaultdict(list)
        fanin = collections.defaultdict(list)
        for net, (driver, _) in self.drivers.items():
            for sink, _ in self.sinks.get(net, []):
                fanout[driver].append(sink)
                fanin[sink].append(driver)
        for neighbours in (fanout, fanin):
            while True:
                found = {}
                for name in self.cells:
                    if units[name] is None:
                        counts = collections.Counter(units[other] for other in neighbours[name]
                                                     if units[other] and cell_parts(self.cells[other])[0])
                        if counts:
                            found[name] = min(counts, key=lambda unit: (-counts[unit], UNITS.index(unit)))
                if not found:
                    break
                units.update(found)
        return {name: unit or "top level" for name, unit in units.items()}

    def kind_split(self, name, power):
        """The cell's power, W, by kind."""
        internal, switching, leakage = power
        base, _ = cell_parts(self.cells[name])
        if name in self.clock_cells:
            return {"clock network": internal + switching, "leakage": leakage}
        if base and FLOP.match(base):
            return {"register internal": internal, "register switching": switching, "leakage": leakage}
        return {"combinational internal": internal, "combinational switching": switching, "leakage": leakage}

    def domain(self, name):
        """Where a clock cell sits: the outermost gate above it (or the port's tree), whether it is a gate or a
        buffer, and whether a further gate stands between it and the outermost one."""
        gates = self.gates_above[name]
        outer = gate_label(gates[0]) if gates else "port tree"
        kind = "gates" if CLOCK_GATE.match(cell_parts(self.cells[name])[0]) else "buffers"
        level = "below a further gate" if len(gates) > 1 else "at the root's level"
        return outer, f"{kind} {level}"


def gate_label(name):
    return re.sub(r"\.u_cell$", "", name)


def table(title, header, rows, widths):
    line = "  ".join("=" * width for width in widths)
    text = [title, "~" * len(title), "", line,
            "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), line]
    text += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) for row in rows]
    return text + [line, ""]


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and kind.")
    parser.add_argument("design", help="the layout's DEF (or netlist) that the power was measured on")
    parser.add_argument("power_out", help="folder of power_ratio.py --breakdown")
    parser.add_argument("--out", help="reStructuredText tables (default: print)")
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS))
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        structure = Structure(read_design(args.design))
        powers = {name: read_instances(Path(args.power_out) / f"{name}.instances.txt") for name in args.workloads}
    except Unreadable as error:
        print(f"power_breakdown: {error}")
        return 2
    for name, cells in powers.items():
        missing = [cell for cell in structure.cells if cell not in cells and cell_parts(structure.cells[cell])[0]]
        if missing:
            print(f"power_breakdown: {name} reports no power for {len(missing)} cells, e.g. {missing[0]}")
            return 2

    by_unit = {name: collections.Counter() for name in args.workloads}
    by_kind = {name: collections.Counter() for name in args.workloads}
    by_unit_kind = {name: collections.defaultdict(collections.Counter) for name in args.workloads}
    by_domain = {name: collections.Counter() for name in args.workloads}
    macros = {name: 0.0 for name in args.workloads}
    domain_cells = collections.Counter()
    for cell, master in structure.cells.items():
        if cell_parts(master)[0] is None:
            for name in args.workloads:
                macros[name] += sum(powers[name][cell])
            continue
        unit = structure.units[cell]
        if cell in structure.clock_cells:
            domain_cells[structure.domain(cell)] += 1
        for name in args.workloads:
            for kind, value in structure.kind_split(cell, powers[name][cell]).items():
                by_unit[name][unit] += value
                by_kind[name][kind] += value
                by_unit_kind[name][unit][kind] += value
            if cell in structure.clock_cells:
                by_domain[name][structure.domain(cell)] += sum(powers[name][cell][:2])

    mw = lambda value: f"{value * 1e3:.3f}"
    text = []
    if args.title:
        text += [args.title, "-" * len(args.title), ""]
    totals = {name: sum(by_unit[name].values()) for name in args.workloads}
    header = ["unit"] + [name for name in args.workloads]
    compare = all(name in args.workloads for name in WORKLOADS)
    if compare:
        header += ["idle + half", "partial over"]
    rows = []
    for unit in UNITS:
        row = [unit] + [mw(by_unit[name][unit]) for name in args.workloads]
        if compare:
            target = by_unit["idle"][unit] + 0.5 * (by_unit["full_load"][unit] - by_unit["idle"][unit])
            row += [mw(target), mw(by_unit["partial_load"][unit] - target)]
        rows.append(row)
    total_row = ["standard cells"] + [mw(totals[name]) for name in args.workloads]
    if compare:
        target = totals["idle"] + 0.5 * (totals["full_load"] - totals["idle"])
        total_row += [mw(target), mw(totals["partial_load"] - target)]
    rows.append(total_row)
    rows.append(["SRAM macros (Liberty)"] + [mw(macros[name]) for name in args.workloads] + (["", ""] if compare else []))
    text += table("By unit, mW", header, rows, [22] + [13] * (len(header) - 1))

    rows = [[kind] + [mw(by_kind[name][kind]) for name in args.workloads] for kind in KINDS]
    rows.append(["standard cells"] + [mw(totals[name]) for name in args.workloads])
    text += table("By kind, mW", ["kind"] + list(args.workloads), rows, [24] + [13] * len(args.workloads))

    for name in args.workloads:
        rows = []
        for unit in UNITS:
            rows.append([unit] + [mw(by_unit_kind[name][unit][kind]) for kind in KINDS])
        text += table(f"{name}: unit by kind, mW", ["unit"] + KINDS, rows, [16] + [24] * len(KINDS))

    rows = []
    for domain in sorted(domain_cells, key=lambda key: (-sum(by_domain[args.workloads[0]][other] for other in domain_cells
                                                            if other[0] == key[0]), key)):
        if all(by_domain[name][domain] < 1e-6 for name in args.workloads):
            continue
        rows.append([domain[0], domain[1], str(domain_cells[domain])] +
                    [mw(by_domain[name][domain]) for name in args.workloads])
    text += table("Clock network by the outermost gate above each cell, internal and switching, mW",
                  ["outermost gate", "cells", "count"] + list(args.workloads), rows,
                  [28, 30, 6] + [13] * len(args.workloads))
    output = "\n".join(text)
    if args.out:
        Path(args.out).write_text(output)
    print(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
