#!/usr/bin/env python3
"""Write a stage's input hash, touching the file only when the content changes.

Usage: stamp.py STAMP FILE.. [-- NAME=VALUE..]
"""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    values = []
    if "--" in words:
        values = words[words.index("--") + 1:]
        words = words[:words.index("--")]
    lines = []
    for name in words:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += values
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
