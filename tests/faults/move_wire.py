"""A copy of a DEF with one routed wire of a net that the ECO did not touch moved by a track (72 nm on M4), for
the wiring comparison's failing case."""
import re
import sys
from pathlib import Path

source, start, out = sys.argv[1:4]
text = Path(source).read_text()
start_text = Path(start).read_text()

# the first signal net that has an M4 segment along x and the same record in both layouts
for match in re.finditer(r"^    - (\S+) .*?;$", text, re.M | re.S):
    record = match.group()
    segment = re.search(r"NEW M4 \( (\d+) (\d+) \) \( (\d+) \* \)", record)
    if segment and "USE SIGNAL" in record and record in start_text:
        y = int(segment[2]) + 72
        moved = record.replace(segment.group(), f"NEW M4 ( {segment[1]} {y} ) ( {segment[3]} * )", 1)
        Path(out).write_text(text.replace(record, moved, 1))
        print(f"move_wire: net {match[1]}, an M4 wire moved from y {segment[2]} to {y}")
        break
else:
    sys.exit("move_wire: no net with an M4 wire along x that both layouts route alike")
