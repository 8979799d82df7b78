#!/usr/bin/env python3
"""Fail on a layout stage's log that shows a constraint matching nothing, or any error.

Usage: log_check.py LOG..
"""
import pathlib
import re
import sys

FAULTS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
]


def main():
    found = []
    for name in sys.argv[1:]:
        for line in pathlib.Path(name).read_text(errors="replace").splitlines():
            if any(fault.search(line) for fault in FAULTS):
                found.append(f"{name}: {line.strip()}")
    for line in found[:20]:
        print(line)
    if found:
        sys.exit(f"log_check: {len(found)} faults")


if __name__ == "__main__":
    main()
