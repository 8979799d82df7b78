#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
WANTED = (("setup", "SS", "max"), ("hold", "FF", "min"))


class Failed(Exception):
    pass


def worst(signoff, mode, corner, delay, count):
    path = Path(signoff) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Failed(f"no sign-off timing table {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 7:
            raise Failed(f"{path}: unparsed line {line!r}")
        rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    if not rows:
        raise Failed(f"{path} holds no {delay} slack")
    return sorted(rows)[:count]


def endpoints(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        with open(out / f"endpoints_{mode}.txt", "w") as stream:
            for kind, corner, delay in WANTED:
                for slack, end, start, check in worst(args.signoff, mode, corner, delay, args.count):
                    stream.write(f"{kind} {corner} {{{end}}}\n")
    return 0


def read_flow(path):
    # the flow's timer reports in the constraints' unit, ps
    if not path.is_file():
        raise Failed(f"no flow slacks {path}")
    found = {}
    for line in path.read_text().splitlines():
        head, _, slack = line.rpartition(" ")
        kind, corner, name = head.split(" ", 2)
        found[(kind, corner, name.strip("{}"))] = None if slack == "none" else float(slack)
    return found


def table(args):
    out = Path(args.out)
    lines = ["mode   check  corner  sign-off ps  flow ps  flow/sign-off SPEF ps  endpoint (startpoint)"]
    gaps = []
    for mode in MODES:
        own = read_flow(out / f"slack_{mode}_flow.txt")
        theirs = read_flow(out / f"slack_{mode}_signoff.txt")
        for kind, corner, delay in WANTED:
            for slack, end, start, check in worst(args.signoff, mode, corner, delay, args.count):
                key = (kind, corner, end)
                if key not in own or key not in theirs:
                    raise Failed(f"no flow slack for {mode} {kind} {end}")
                flow, spef = own[key], theirs[key]
                if flow is None or spef is None:
                    raise Failed(f"the flow's timer finds no {kind} path to {end} in {mode}")
                gaps.append((mode, kind, flow - 1000 * slack))
                lines.append(f"{mode:6} {kind:6} {corner:6} {1000 * slack:11.1f} {flow:8.1f} {spef:22.1f}  "
                              f"{end} ({start})")
    lines.append("")
    for mode in MODES:
        for kind, _, _ in WANTED:
            values = [gap for m, k, gap in gaps if m == mode and k == kind]
            lines.append(f"{mode} {kind}: flow minus sign-off {min(values):+.1f} to {max(values):+.1f} ps")
    text = "\n".join(lines) + "\n"
    (out / "correlation.txt").write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off's worst paths against the flow's timer on the same layout.")
    parser.add_argument("step", choices=("endpoints", "table"))
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        return endpoints(args) if args.step == "endpoints" else table(args)
    except (Failed, OSError, ValueError) as error:
        print(f"timing_correlation: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
