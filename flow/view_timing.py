#!/usr/bin/env python3
"""Compare the hand-off Liberty models with flat timing of the final netlist, port group by port group.

Usage: view_timing.py BUILD OUT [--corners SS FF] [--sta sta] [--threads N]

At each corner the timer reads the project's constraints three times: flat (the hand-off netlist with that
corner's SPEF), on the corner's model in a wrapper, and on the bare model without the constraints' derates
and uncertainty. Setup and hold are the times before and after the clock edge at its source that an input
must meet, clock-to-output the output's arrival after that edge.
"""
import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys

GROUPS = [
    ("ADC samples", "in", r"adc_sample_i\[\d+\]"),
    ("ADC reference and valid", "in", r"adc_ref_i\[\d+\]|adc_valid_i"),
    ("ADC trim and reference select", "out", r"adc_trim_o\[\d+\]|adc_ref_sel_o\[\d+\]"),
    ("DSP samples and valid", "out", r"dsp_sample_o\[\d+\]|dsp_valid_o"),
    ("through bus in", "in", r"dac_in_data_i\[\d+\]|dac_in_valid_i"),
    ("through bus out", "out", r"dac_out_data_o\[\d+\]|dac_out_valid_o"),
    ("config stream in", "in", r"cfg_in_data_i\[\d+\]|cfg_in_valid_i|cfg_in_last_i|cfg_out_ready_i"),
    ("config stream out", "out", r"cfg_in_ready_o|cfg_out_data_o\[\d+\]|cfg_out_valid_o|cfg_out_last_o"),
    ("core reset", "in", r"rst_n"),
    ("config reset", "in", r"cfg_rst_n"),
    ("scan in, core chains", "in", r"scan_in\[(\d|1[0-4])\]"),
    ("scan in, config chain", "in", r"scan_in\[15\]"),
    ("scan out, core chains", "out", r"scan_out\[(\d|1[0-4])\]"),
    ("scan out, config chain", "out", r"scan_out\[15\]"),
    ("scan enable and test mode", "in", r"scan_en|test_mode"),
]
FIGURES = {"in": [("setup", max), ("hold", max)], "out": [("output_max", max), ("output_min", min)]}
THROUGH = [("through_max", max), ("through_min", min)]
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def ports(netlist):
    header = netlist.read_text().split(");", 1)[1].split("wire", 1)[0]
    found = []
    for direction, high, low, name in DECLARATION.findall(header):
        if high:
            found += [(direction, f"{name}[{bit}]", name, int(high), int(low)) for bit in range(int(low), int(high) + 1)]
        else:
            found.append((direction, name, name, None, None))
    if not found:
        sys.exit(f"view_timing: no port declarations in {netlist}")
    return found


def write_wrapper(netlist, path):
    declared = {}
    for direction, _, name, high, low in ports(netlist):
        declared[name] = (direction, high, low)
    lines = [f"module viana_tsc_model ({', '.join(declared)});"]
    for name, (direction, high, low) in declared.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in declared)
    lines += [f"  viana_tsc u_block (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def run_timer(args, corner, side, wrapper, out):
    table = out / f"{side}_{corner}.tsv"
    log = out / f"{side}_{corner}.log"
    environment = dict(os.environ, FLOW_BUILD=str(args.build), FLOW_THREADS=str(args.threads), VIEW_CORNER=corner,
                       VIEW_SIDE=side, VIEW_WRAPPER=str(wrapper), VIEW_TIMING_OUT=str(table))
    script = pathlib.Path(__file__).with_name("view_timing.tcl")
    with log.open("w") as handle:
        done = subprocess.run(args.sta.split() + ["-no_splash", "-exit", str(script)], env=environment,
                              stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    faults = [line for line in text.splitlines() if re.search(r"^Error|\[ERROR|not found|does nothing", line)]
    if done.returncode or faults or not table.exists():
        sys.exit(f"view_timing: the {side} run at {corner} failed (exit {done.returncode}), see {log}: "
                 + "; ".join(faults[:3]))
    values = {("reference", clock): [(0.0, pin)] for clock, pin in re.findall(r"^reference pin (\w+),(.+)$", text, re.M)}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values.setdefault((row["port"], row["figure"]), []).append((float(row["ps"]), row["clock"]))
    return values


def worst(values, ports, figure, pick):
    found = [pick(values[(port, figure)], key=lambda item: item[0])[0] for port in ports if (port, figure) in values]
    if not found:
        return None, 0
    return pick(found), len(found)


def largest_gap(model, flat, ports, figure, pick):
    gaps = []
    for port in ports:
        if (port, figure) in model and (port, figure) in flat:
            ours = pick(model[(port, figure)], key=lambda item: item[0])[0]
            theirs = pick(flat[(port, figure)], key=lambda item: item[0])[0]
            gaps.append((ours - theirs, port))
    if not gaps:
        return None
    return max(gaps, key=lambda item: abs(item[0]))


def number(value):
    return "no arc" if value is None else f"{value:.1f}"


def compare(corner, sides, names):
    model, bare, flat = sides["model"], sides["bare"], sides["flat"]
    rows = []
    for group, direction, pattern in GROUPS:
        members = [name for name in names if re.fullmatch(pattern, name)]
        if not members:
            sys.exit(f"view_timing: no port in group {group}")
        figures = FIGURES[direction] + (THROUGH if group.endswith("reset") else [])
        for figure, pick in figures:
            ours, ours_count = worst(model, members, figure, pick)
            theirs, theirs_count = worst(flat, members, figure, pick)
            alone, _ = worst(bare, members, figure, pick)
            if figure.startswith("through") and ours is None and theirs is None:
                continue
            gap = largest_gap(model, flat, members, figure, pick)
            rows.append({
                "corner": corner, "group": group, "figure": figure.replace("_", " "), "ports": len(members),
                "model": number(ours), "flat": number(theirs),
                "model - flat": number(None if ours is None or theirs is None else ours - theirs),
                "largest port gap": "-" if gap is None else f"{gap[0]:+.1f} {gap[1]}",
                "bare model": number(alone), "ends model/flat": f"{ours_count}/{theirs_count}",
            })
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    netlist = args.build / "views" / "viana_tsc.v"
    wrapper = args.out / "viana_tsc_model.v"
    write_wrapper(netlist, wrapper)
    names = [name for direction, name, *_ in ports(netlist) if name not in ("clk", "cfg_clk")]

    rows = []
    notes = []
    for corner in args.corners:
        sides = {side: run_timer(args, corner, side, wrapper, args.out) for side in ("model", "bare", "flat")}
        rows += compare(corner, sides, names)
        for side, values in sides.items():
            for (port, figure), found in sorted(values.items()):
                if figure == "unclocked":
                    for latest, pin in found:
                        notes.append(f"{corner} {side}: {port} reaches {pin}, which has no clock, by {latest:.1f} ps")
                if port == "reference" and side == "flat":
                    notes.append(f"{corner} {side}: port budgets of {figure} count from {found[0][1]}")

    columns = list(rows[0])
    with (args.out / "comparison.tsv").open("w") as handle:
        writer = csv.DictWriter(handle, columns, delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    lines = ["  ".join(column.ljust(widths[column]) for column in columns)]
    lines += ["  ".join(str(row[column]).ljust(widths[column]) for column in columns) for row in rows]
    lines += [""] + notes
    (args.out / "comparison.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
