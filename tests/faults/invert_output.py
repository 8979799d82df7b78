"""Deliberate test bug: a copy of a netlist whose buffer on one output port becomes an inverter."""
import re
import sys

source, port, target = sys.argv[1:]
text = open(source).read()
pattern = r"\bBUF(x\d+\w*_ASAP7_75t_\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(port) + r"\)\))"
text, count = re.subn(pattern, r"INV\1\2", text)
if count != 1:
    sys.exit(f"invert_output: {count} buffers drive {port} in {source}, one expected")
open(target, "w").write(text)
