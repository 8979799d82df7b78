#!/usr/bin/env python3
"""Summarise the placed timing report: worst slack, and the worst paths with their logic depth.

Usage: paths.py PATHS.txt TIMING.txt [REPORT.log]
"""
import pathlib
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB)")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"\s\S+/\S+ \((\S+)\)\s*$", arrival, re.M)
        # the first cell is the launching register or port buffer, the last the endpoint's own pin
        logic = [cell for cell in cells[1:-1] if not REPEATER.match(cell)]
        repeaters = [cell for cell in cells[1:-1] if REPEATER.match(cell)]
        paths.append({"start": start, "end": end, "group": group, "slack": float(slack.group(1)),
                      "depth": len(logic), "repeaters": len(repeaters)})
    return paths


def main():
    text = pathlib.Path(sys.argv[1]).read_text()
    paths = sorted(parse(text), key=lambda path: path["slack"])
    lines = []
    for name in ("tns max", "wns max", "worst slack max", "worst slack min"):
        found = re.search(rf"^{name} (\S+)", text, re.M)
        lines.append(f"{name:18} {found.group(1) if found else 'missing'} ps")
    if len(sys.argv) > 3:
        log = pathlib.Path(sys.argv[3]).read_text()
        first = re.search(r"Overflow of the first routes: (\d+) tracks", log)
        final = re.findall(r"^Total\s+\d+\s+\d+\s+([\d.]+%)\s+(\d+) / +(\d+) / +(\d+)", log, re.M)
        lines.append(f"{'first overflow':18} {first.group(1) if first else 'missing'} tracks")
        if final:
            usage, horizontal, vertical, total = final[-1]
            lines.append(f"{'routing usage':18} {usage}, final overflow {total} (H {horizontal}, V {vertical})")
    lines.append("")
    lines.append(f"{'slack':>8} {'depth':>5} {'bufs':>4}  {'group':12} startpoint -> endpoint")
    for path in paths[:20]:
        lines.append(f"{path['slack']:8.1f} {path['depth']:5d} {path['repeaters']:4d}  {path['group'][:12]:12} {path['start']} -> {path['end']}")
    pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    if not paths:
        sys.exit("paths.py: no timed path in the report")


if __name__ == "__main__":
    main()
