import re
import subprocess
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from netlist import Unreadable

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


@dataclass
class Activity:
    start_ns: float
    end_ns: float
    toggles: dict = field(default_factory=dict)
    high_ns: dict = field(default_factory=dict)
    changes: dict = field(default_factory=dict)
    initial: dict = field(default_factory=dict)

    @property
    def duration_ns(self):
        return self.end_ns - self.start_ns


def bit_names(reference, size, span):
    if size == 1:
        return [reference + (span or "")]
    match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", span or "")
    if not match:
        return [f"{reference}[{index}]" for index in range(size - 1, -1, -1)]
    high, low = int(match[1]), int(match[2])
    step = 1 if low >= high else -1
    return [f"{reference}[{index}]" for index in range(high, low + step, step)]


def read_header(stream, path, scope):
    wanted = scope.split(".") if scope else []
    scopes = []
    codes = {}
    sizes = {}
    scale = None
    text = ""
    for line in stream:
        text += line
        if "$enddefinitions" in line:
            break
        if "$end" not in line:
            continue
        command = text.split()
        text = ""
        if not command:
            continue
        if command[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(command[1:-1]).strip())
            if not match:
                raise Unreadable(f"{path}: cannot read the timescale {' '.join(command[1:-1])}")
            scale = int(match[1]) * UNITS[match[2]]
        elif command[0] == "$scope":
            scopes.append(command[2])
        elif command[0] == "$upscope":
            scopes.pop()
        elif command[0] == "$var":
            if scopes[:len(wanted)] != wanted:
                continue
            size, code, reference = int(command[2]), command[3], command[4]
            span = command[5] if len(command) > 6 else None
            prefix = ".".join(scopes[len(wanted):])
            name = f"{prefix}.{reference}" if prefix else reference
            names = bit_names(name, size, span)
            codes.setdefault(code, []).append(names)
            sizes[code] = size
    else:
        raise Unreadable(f"{path}: the header does not end")
    if scale is None:
        raise Unreadable(f"{path}: no timescale")
    if not codes:
        raise Unreadable(f"{path}: no signal under the scope {scope or '(top)'}")
    return codes, sizes, scale


def read_activity(path, scope, start_ns=0.0, end_ns=None, keep=None, record=None):
    # keep(name) picks the bits to count; record(name) picks the bits whose toggles are listed as (ns, new value)
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        codes, sizes, scale = read_header(stream, path, scope)
        chosen = {}
        for code, groups in codes.items():
            names = [[name if keep is None or keep(name) else None for name in group] for group in groups]
            if any(name for group in names for name in group):
                chosen[code] = names
        recorded = {code for code, groups in chosen.items()
                    if record and any(name and record(name) for group in groups for name in group)}

        start = start_ns / scale
        end = float("inf") if end_ns is None else end_ns / scale
        # scalar state: value, time it rose, toggles, time high, toggle times or None
        scalars = {code: ["x", start, 0, 0, [] if code in recorded else None]
                   for code in chosen if sizes[code] == 1}
        vectors = {code: [None, [start] * sizes[code], [0] * sizes[code], [0] * sizes[code],
                          {} if code in recorded else None]
                   for code in chosen if sizes[code] > 1}
        time = 0
        last = 0
        counting = False
        opening = {}
        first = None
        for line in stream:
            head = line[0]
            if head == "0" or head == "1" or head == "x" or head == "z":
                entry = scalars.get(line[1:-1])
                if entry is None or entry[0] == head:
                    continue
                old = entry[0]
                entry[0] = head
                if not counting:
                    continue
                if old == "1":
                    entry[3] += time - entry[1]
                elif head == "1":
                    entry[1] = time
                if old == "x" or old == "z" or head == "x" or head == "z":
                    continue
                entry[2] += 1
                if entry[4] is not None:
                    entry[4].append((time * scale, head))
            elif head == "#":
                time = int(line[1:])
                if first is None:
                    # the values at the first instant are the trace's starting state
                    first = time
                    if first > start:
                        start = first
                        for entry in scalars.values():
                            entry[1] = start
                        for entry in vectors.values():
                            entry[1] = [start] * len(entry[1])
                if time > end:
                    break
                last = time
                if not counting and time > start:
                    opening = {code: scalars[code][0] if code in scalars else vectors[code][0] for code in recorded}
                counting = time > start
            elif head == "b" or head == "B":
                new, code = line[1:].split()
                entry = vectors.get(code)
                if entry is None:
                    continue
                size = len(entry[1])
                if len(new) < size:
                    new = new.rjust(size, new[0] if new[0] in "xzXZ" else "0")
                old = entry[0]
                entry[0] = new
                if old is None or not counting:
                    continue
                for index, (before, after) in enumerate(zip(old, new)):
                    if before == after:
                        continue
                    if before == "1":
                        entry[3][index] += time - entry[1][index]
                    elif after == "1":
                        entry[1][index] = time
                    if before in "01" and after in "01":
                        entry[2][index] += 1
                        if entry[4] is not None:
                            entry[4].setdefault(index, []).append((time * scale, after))
            elif head in "XZ":
                entry = scalars.get(line[1:-1])
                if entry is not None and entry[0] == "1" and counting:
                    entry[3] += time - entry[1]
                if entry is not None:
                    entry[0] = "x"
            elif head not in "rR$ \n":
                raise Unreadable(f"{path}: cannot read the line {line.strip()!r}")

    finish = min(end, last) if end != float("inf") else last
    if finish <= start:
        raise Unreadable(f"{path}: the trace ends at {last * scale:g} ns, before the window starts at {start_ns:g} ns")
    activity = Activity(start * scale, finish * scale)
    for code, groups in chosen.items():
        if code in scalars:
            value, rose, count, on, times = scalars[code]
            on += finish - rose if value == "1" else 0
            per_bit = [(count, on, times)]
        else:
            value, rose, count, on, times = vectors[code]
            value = value or "x" * len(rose)
            per_bit = [(count[index], on[index] + (finish - rose[index] if value[index] == "1" else 0),
                        None if times is None else times.get(index, [])) for index in range(len(rose))]
        before = opening.get(code) or "x" * len(per_bit)
        for group in groups:
            for index, (name, (count, on, times)) in enumerate(zip(group, per_bit)):
                if name is None:
                    continue
                activity.toggles[name] = count
                activity.high_ns[name] = on * scale
                if times is not None:
                    activity.changes[name] = times
                    activity.initial[name] = before[index]
    return activity


def count_activity(path, scope, start_ns=0.0, end_ns=None, counter="vcd_count"):
    # read_activity's toggles and time high of every signal under the scope, counted by the compiled reader
    # (vcd_count.c), because the full-load trace holds over 500 million lines
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        codes, sizes, scale = read_header(stream, path, scope)
    start = start_ns / scale
    end = float("inf") if end_ns is None else end_ns / scale
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "codes"
        listing.write_text("".join(f"{code} {sizes[code]}\n" for code in codes))
        done = subprocess.run([str(counter), str(path), str(listing), repr(start), repr(end)], capture_output=True,
                              text=True)
    if done.returncode:
        raise Unreadable(done.stderr.strip() or f"{path}: the reader stopped with code {done.returncode}")
    lines = done.stdout.splitlines()
    if len(lines) != len(codes) + 1 or not lines[0].startswith("window "):
        raise Unreadable(f"{path}: the reader returned {len(lines)} lines for {len(codes)} signals")
    _, start, finish, last = lines[0].split()
    start, finish, last = float(start), float(finish), int(last)
    if finish <= start:
        raise Unreadable(f"{path}: the trace ends at {last * scale:g} ns, before the window starts at {start_ns:g} ns")
    activity = Activity(start * scale, finish * scale)
    for (code, groups), line in zip(codes.items(), lines[1:]):
        words = line.split()
        per_bit = [(int(words[index]), float(words[index + 1])) for index in range(0, len(words), 2)]
        if len(per_bit) != sizes[code]:
            raise Unreadable(f"{path}: the reader returned {len(per_bit)} bits for a signal of {sizes[code]}")
        for group in groups:
            for name, (toggles, high) in zip(group, per_bit):
                activity.toggles[name] = toggles
                activity.high_ns[name] = high * scale
    return activity
