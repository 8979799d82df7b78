"""A copy of a routed DEF with one through-bus wire on M4 moved to the track beside another net's M4 wire, for the
through-bus spacing check's failing case."""
import re
import sys
from pathlib import Path

source, out = sys.argv[1:3]
rule = sys.argv[3] if len(sys.argv) > 3 else "through_spacing"
text = Path(source).read_text()
records = list(re.finditer(r"^    - (\S+) .*?;$", text, re.M | re.S))
segment = re.compile(r"NEW M4 \( (\d+) (\d+) \) \( (\d+) \* \)$", re.M)
pitch = 48
length = 2000

# a plain signal net with a long M4 wire along x, then a through-bus wire that spans the same x
neighbours = []
for match in records:
    record = match.group()
    if "USE SIGNAL" in record and "NONDEFAULTRULE" not in record and re.fullmatch(r"\w+", match[1]):
        for wire in segment.finditer(record):
            if int(wire[3]) - int(wire[1]) >= length:
                neighbours.append((match[1], int(wire[1]), int(wire[2]), int(wire[3])))
for match in records:
    record = match.group()
    if f"+ NONDEFAULTRULE {rule}" not in record:
        continue
    for wire in segment.finditer(record):
        left, right = int(wire[1]), int(wire[3])
        if right - left < length:
            continue
        beside = next((entry for entry in neighbours if entry[1] <= left and entry[3] >= right), None)
        if beside is None:
            continue
        y = beside[2] + pitch
        moved = record.replace(wire.group(), f"NEW M4 ( {left} {y} ) ( {right} * )", 1)
        Path(out).write_text(text.replace(record, moved, 1))
        print(f"through_neighbour: net {match[1]}, an M4 wire from x {left} to {right} moved from y {wire[2]} to {y}, "
              f"one track from net {beside[0]}")
        sys.exit(0)
sys.exit(f"through_neighbour: no through-bus M4 wire of {length} or more spans a signal net's M4 wire")
