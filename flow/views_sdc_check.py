#!/usr/bin/env python3
"""Read each mode's hand-off SDC back on the hand-off netlist at SS, and hold its timing to the project's constraints.

Usage: views_sdc_check.py BUILD OUT [--modes func shift] [--sta sta] [--threads N]
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys

FIGURES = {
    "setup worst slack": re.compile(r"^worst slack max (\S+)", re.M),
    "hold worst slack": re.compile(r"^worst slack min (\S+)", re.M),
    "setup TNS": re.compile(r"^tns max (\S+)", re.M),
}
COUNTS = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$", re.M)


def read_back(args, mode, sdc, log):
    environment = dict(os.environ, FLOW_BUILD=str(args.build), FLOW_THREADS=str(args.threads), SIGNOFF_MODE=mode,
                       VIEW_SDC=sdc)
    script = pathlib.Path(__file__).with_name("views_sdc_check.tcl")
    with log.open("w") as handle:
        done = subprocess.run(args.sta.split() + ["-no_splash", "-exit", str(script)], env=environment,
                              stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    faults = [line for line in text.splitlines() if re.search(r"^Error|not found|does nothing", line)]
    if done.returncode or faults:
        sys.exit(f"views_sdc_check: reading {sdc} in {mode} mode failed (exit {done.returncode}), see {log}: "
                 + "; ".join(faults[:3]))
    figures = {}
    for name, pattern in FIGURES.items():
        found = pattern.search(text)
        if not found:
            sys.exit(f"views_sdc_check: no {name} in {log}")
        figures[name] = found.group(1)
    for count, what in COUNTS.findall(text):
        figures[what] = count
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--grade", default="", help="the speed grade's suffix in the SDC's name, such as _1100; the "
                        "project's constraints take that grade's period from TSC_CORE_PERIOD_PS")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lines = [f"{'mode':6} {'figure':40} {'project':>10} {'hand-off':>10}"]
    differ = []
    for mode in args.modes:
        sdc = args.build / "views" / f"viana_tsc{args.grade}_{mode}.sdc"
        if not sdc.is_file():
            sys.exit(f"views_sdc_check: {sdc} is missing")
        project = read_back(args, mode, "project", args.out / f"project_{mode}.log")
        handoff = read_back(args, mode, str(sdc), args.out / f"handoff_{mode}.log")
        for name in sorted(set(project) | set(handoff), key=lambda name: (name not in FIGURES, name)):
            ours, theirs = project.get(name, "0"), handoff.get(name, "0")
            lines.append(f"{mode:6} {name:40} {ours:>10} {theirs:>10}")
            if ours != theirs:
                differ.append(f"{mode} {name}: {ours} from the project's constraints, {theirs} from {sdc.name}")
    (args.out / "readback.txt").write_text("\n".join(lines + differ) + "\n")
    print("\n".join(lines))
    if differ:
        sys.exit("views_sdc_check: the hand-off SDC times differently\n" + "\n".join(differ))


if __name__ == "__main__":
    main()
