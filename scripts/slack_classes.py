#!/usr/bin/env python3
"""Setup endpoints of one sign-off timing run, by path class, with a slack histogram.

    slack_classes.py SIGNOFF_OUT [--mode func] [--corner SS] [--out FILE]

Reads MODE/CORNER/sta.tsv under the sign-off run's timing folder (its slack rows: check, endpoint, slack,
startpoint) and sorts every setup endpoint into the classes of the release 2.0 analysis. An endpoint that no
class takes is an error, so that a new register name can't fall out of the table.
"""
import argparse
import collections
import pathlib
import re
import sys


def stop(message):
    print(f"slack_classes.py: {message}", file=sys.stderr)
    sys.exit(2)

# class, endpoint pattern, startpoint pattern (None: any); the first match wins
CLASSES = [
    ("port: west (ADC) inputs", None, r"^adc_"),
    ("port: west (ADC) outputs", r"^adc_", None),
    ("port: east (DSP) outputs", r"^dsp_", None),
    ("port: east (config stream) inputs", None, r"^cfg_(in|out_ready)"),
    ("port: east (config stream) outputs", r"^cfg_", None),
    ("port: north (through bus) inputs", None, r"^dac_in"),
    ("port: south (through bus) outputs", r"^dac_out", None),
    ("port: reset, scan and test inputs", None, r"^(rst_n|cfg_rst_n|scan_|test_mode)"),
    ("port: scan outputs", r"^scan_out", None),
    ("through bus", r"^u_through\.", None),
    ("gate enables and isolation", r"(^[a-z_]+(\[\d+\])?\$|/E$|/ENA$|/SE$|\.(enable|active|operand_enable|gate_enable|lane_enable|output_enable)[\[\.$]|u_\w*gate)", None),
    ("SRAM read paths", None, r"\.u_sram\.u_macro/"),
    ("SRAM inputs", r"\.u_sram\.u_macro/", None),
    ("lanes: multiplier rows (each product as three resolved rows)", r"^g_lane\[\d\]\.u_lane\.(low|middle|high)_row", None),
    ("lanes: row-sum carry-save tree and 26-bit adder", r"^g_lane\[\d\]\.u_lane\.((low|middle|high)_sum|sum)\[", None),
    ("lanes: rounding, saturation and other lane registers", r"^g_lane\[\d\]\.", None),
    ("history running sums", r"^u_history\.", None),
    ("LMS update", r"^u_lms\.", None),
    ("loader gain scaling", r"^u_loader\.", None),
    ("correlator products and accumulators", r"^u_correlator\.", None),
    ("input stage", r"^u_input\.", None),
    ("configuration", r"^(u_cfg_|u_regs\.)", None),
    ("reset synchronizers", r"^u_(core|config)_reset\.", None),
]
BINS = [-0.070, -0.060, -0.050, -0.040, -0.030, -0.020, -0.010, 0.0, 0.010, 0.020, 0.030, 0.050, 0.100]


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out")
    args = parser.parse_args()
    table = pathlib.Path(args.signoff_out) / "timing" / args.mode / args.corner / "sta.tsv"
    if not table.is_file():
        stop(f"no {table}")
    endpoints = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 7:
            stop(f"unparsed slack row: {line}")
        check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        if check not in ("setup", "output setup", "recovery", "removal", "gating setup", "max_delay"):
            continue
        if endpoint not in endpoints or slack < endpoints[endpoint][0]:
            endpoints[endpoint] = (slack, startpoint)
    if not endpoints:
        stop(f"no setup rows in {table}")
    by_class = collections.defaultdict(list)
    unclassed = []
    for endpoint, (slack, startpoint) in endpoints.items():
        name = classify(endpoint, startpoint)
        if name is None:
            unclassed.append(endpoint)
        else:
            by_class[name].append((slack, endpoint, startpoint))
    if unclassed:
        stop(f"{len(unclassed)} endpoints in no class, such as {unclassed[:5]}")
    lines = []
    total_fail = sum(1 for slack, _ in endpoints.values() if slack < 0)
    lines.append(f"{len(endpoints)} setup endpoints at {args.mode}/{args.corner}, {total_fail} failing, "
                 f"worst {min(s for s, _ in endpoints.values()) * 1000:.1f} ps, "
                 f"total {sum(min(s, 0) for s, _ in endpoints.values()) * 1000:.0f} ps")
    lines.append("")
    lines.append(f"{'class':58} {'endpoints':>9} {'failing':>7} {'worst ps':>8} {'total ps':>8}  worst endpoint <- startpoint")
    order = [name for name, _, _ in CLASSES]
    for name in order:
        rows = sorted(by_class.get(name, []))
        if not rows:
            continue
        fail = [r for r in rows if r[0] < 0]
        worst = rows[0]
        lines.append(f"{name:58} {len(rows):9d} {len(fail):7d} {worst[0] * 1000:8.1f} {sum(r[0] for r in fail) * 1000:8.0f}  "
                     f"{worst[1]} <- {worst[2]}")
    lines.append("")
    lines.append("slack histogram (ps), endpoints below 100 ps")
    counts = collections.Counter()
    for slack, _ in endpoints.values():
        for low, high in zip([-1.0] + BINS, BINS):
            if low <= slack < high:
                counts[(low, high)] += 1
                break
    for low, high in zip([-1.0] + BINS, BINS):
        label = f"{'' if low == -1.0 else f'{low * 1000:+.0f}'} .. {high * 1000:+.0f}"
        count = counts[(low, high)]
        lines.append(f"{label:>14} {count:6d} {'#' * min(80, (count + 9) // 10)}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
