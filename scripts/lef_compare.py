#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")
INSIDE = "inside"
TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE"}
MACRO_STATEMENTS = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "unspecified"
        self.use = "unspecified"
        self.shapes = []
        self.edge = None
        self.position = None

    @property
    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


class Macro:
    def __init__(self, path, name):
        self.path = path
        self.name = name
        self.kind = "unspecified"
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.obstruction_polygons = defaultdict(int)


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {error}")
        self.tokens = []
        for number, line in enumerate(lines, 1):
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                self.tokens.append((word, number))
        self.index = 0
        self.within = []

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.index, len(self.tokens)) - 1][1] if self.tokens else 0
        place = f" in {' of '.join(reversed(self.within))}" if self.within else ""
        raise Unreadable(f"{self.path}:{line}: {message}{place}")

    def next(self):
        if self.index >= len(self.tokens):
            place = " of ".join(reversed(self.within)) or "the library"
            raise Unreadable(f"{self.path}: the file ends inside {place}")
        word, line = self.tokens[self.index]
        self.index += 1
        return word, line

    def statement(self):
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word, _ = self.next()
            if word == "END":
                closing, _ = self.next()
                if closing == name:
                    return

    def number(self, word, line):
        try:
            return float(word)
        except ValueError:
            self.fail(f"{word!r} is not a number", line)

    def end(self, name):
        closing, line = self.next()
        if closing != name:
            self.fail(f"END {closing} closes {name}", line)

    def library(self):
        macros = []
        while self.index < len(self.tokens):
            word, line = self.next()
            if word in LIBRARY_STATEMENTS:
                self.statement()
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.within.append(word)
                self.skip_block(word)
                self.within.pop()
            elif word == "MACRO":
                name, _ = self.next()
                macros.append(self.macro(name))
            elif word == "END":
                closing, line = self.next()
                if closing != "LIBRARY":
                    self.fail(f"END {closing} outside a macro", line)
                break
            else:
                self.fail(f"the statement {word} is not read", line)
        if len(macros) != 1:
            raise Unreadable(f"{self.path}: {len(macros)} MACROs, one expected")
        return macros[0]

    def macro(self, name):
        macro = Macro(self.path, name)
        self.within.append(f"MACRO {name}")
        while True:
            word, line = self.next()
            if word == "END":
                self.end(name)
                break
            if word == "CLASS":
                macro.kind = " ".join(self.statement())
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not WIDTH BY HEIGHT", line)
                macro.size = (self.number(words[0], line), self.number(words[2], line))
            elif word == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.fail("ORIGIN is not X Y", line)
                macro.origin = (self.number(words[0], line), self.number(words[1], line))
            elif word in MACRO_STATEMENTS:
                self.statement()
            elif word == "PIN":
                pin_name, _ = self.next()
                if pin_name in macro.pins:
                    self.fail(f"PIN {pin_name} is given twice", line)
                macro.pins[pin_name] = self.pin(pin_name)
            elif word == "OBS":
                self.within.append("OBS")
                for layer, shape in self.geometry():
                    if len(shape) == 4:
                        macro.obstructions.append((layer, shape))
                    else:
                        macro.obstruction_polygons[layer] += 1
                self.within.pop()
            else:
                self.fail(f"the statement {word} is not read", line)
        self.within.pop()
        if macro.size is None:
            raise Unreadable(f"{self.path}: MACRO {name} has no SIZE")

        # LEF shapes are given from the macro's origin, and the footprint starts at the origin's offset
        dx, dy = macro.origin
        for pin in macro.pins.values():
            pin.shapes = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy)) for layer, (x1, y1, x2, y2) in pin.shapes]
        macro.obstructions = [(layer, (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
                              for layer, (x1, y1, x2, y2) in macro.obstructions]
        return macro

    def pin(self, name):
        pin = Pin(name)
        self.within.append(f"PIN {name}")
        start = self.tokens[self.index - 1][1]
        while True:
            word, line = self.next()
            if word == "END":
                self.end(name)
                break
            if word == "DIRECTION":
                pin.direction = " ".join(self.statement())
            elif word == "USE":
                pin.use = " ".join(self.statement())
            elif word == "SHAPE":
                self.statement()
            elif word == "PORT":
                self.within.append("PORT")
                for layer, shape in self.geometry(port=True):
                    if len(shape) > 4:
                        xs, ys = shape[0::2], shape[1::2]
                        shape = (min(xs), min(ys), max(xs), max(ys))
                    pin.shapes.append((layer, shape))
                self.within.pop()
            else:
                self.fail(f"the statement {word} is not read", line)
        self.within.pop()
        if not pin.shapes:
            self.fail(f"PIN {name} has no PORT shape", start)
        return pin

    def geometry(self, port=False):
        shapes = []
        layer = None
        while True:
            word, line = self.next()
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement()
                if not words:
                    self.fail("LAYER without a name", line)
                layer = words[0]
            elif word == "CLASS" and port:
                self.statement()
            elif word in ("RECT", "POLYGON"):
                words = self.statement()
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [self.number(value, line) for value in words]
                if layer is None:
                    self.fail(f"{word} before any LAYER", line)
                if word == "RECT" and len(values) != 4:
                    self.fail("RECT without exactly two corners", line)
                if word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    self.fail("POLYGON without three or more points", line)
                if word == "RECT":
                    x1, y1, x2, y2 = values
                    values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                shapes.append((layer, tuple(values)))
            else:
                self.fail(f"the statement {word} is not read", line)


def read_macro(path, tolerance):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    macro = Reader(path).library()
    width, height = macro.size
    for pin in macro.pins.values():
        touched = set()
        along = defaultdict(list)
        for _, (x1, y1, x2, y2) in pin.shapes:
            for edge, on_edge, low, high in (("west", x1 <= tolerance, y1, y2),
                                             ("east", x2 >= width - tolerance, y1, y2),
                                             ("south", y1 <= tolerance, x1, x2),
                                             ("north", y2 >= height - tolerance, x1, x2)):
                if on_edge:
                    touched.add(edge)
                    along[edge] += [low, high]
        if not touched:
            pin.edge = INSIDE
        else:
            pin.edge = "+".join(edge for edge in EDGES if edge in touched)
        if len(touched) == 1:
            ends = along[pin.edge]
            pin.position = (min(ends) + max(ends)) / 2
    return macro


def union_area(boxes):
    events = sorted({x for x1, _, x2, _ in boxes for x in (x1, x2)})
    area = 0.0
    for left, right in zip(events, events[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in boxes if x1 <= left and x2 >= right)
        covered = 0.0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def edge_order(macro, names):
    pins = [macro.pins[name] for name in names]
    return [pin.name for pin in sorted(pins, key=lambda pin: (pin.position, pin.name))]


def compare(old, new):
    differences = []
    if old.name != new.name:
        differences.append(f"macro name: {old.name} -> {new.name}")
    if old.kind != new.kind:
        differences.append(f"macro class: {old.kind} -> {new.kind}")

    # names, directions, uses, layers and edges
    for name in sorted(old.pins.keys() - new.pins.keys()):
        differences.append(f"pin only in old: {name}")
    for name in sorted(new.pins.keys() - old.pins.keys()):
        differences.append(f"pin only in new: {name}")
    common = sorted(old.pins.keys() & new.pins.keys())
    for name in common:
        before, after = old.pins[name], new.pins[name]
        if before.direction != after.direction:
            differences.append(f"direction of {name}: {before.direction} -> {after.direction}")
        if before.use != after.use:
            differences.append(f"use of {name}: {before.use} -> {after.use}")
        if before.layers != after.layers:
            differences.append(f"layers of {name}: {' '.join(before.layers)} -> {' '.join(after.layers)}")
        if before.edge != after.edge:
            differences.append(f"edge of {name}: {before.edge} -> {after.edge}")

    # order along each edge, over the pins that both files have on it
    for edge in EDGES:
        names = [name for name in common if old.pins[name].edge == edge and new.pins[name].edge == edge]
        before = edge_order(old, names)
        after = edge_order(new, names)
        rank = {name: index for index, name in enumerate(before)}
        for first, second in zip(after, after[1:]):
            if rank[first] > rank[second]:
                differences.append(f"order on {edge}: {first} before {second}, old has {second} before {first}")
    return differences


def position_rows(old, new, tolerance):
    rows = []
    moved_total = 0
    for edge in EDGES:
        old_pins = [pin for pin in old.pins.values() if pin.edge == edge]
        new_pins = [pin for pin in new.pins.values() if pin.edge == edge]
        moves = []
        for pin in old_pins:
            other = new.pins.get(pin.name)
            if other is not None and other.edge == edge:
                moves.append((abs(other.position - pin.position), pin.name, pin.position, other.position))
        moved = [move for move in moves if move[0] > tolerance]
        moved_total += len(moved)
        largest = max(moves) if moves else None
        rows.append((edge, len(old_pins), len(new_pins), len(moved), span(old_pins), span(new_pins),
                     f"{largest[0]:.3f} {largest[1]} ({largest[2]:.3f} -> {largest[3]:.3f})" if moved else "-"))
    return rows, moved_total


def span(pins):
    if not pins:
        return "-"
    positions = [pin.position for pin in pins]
    return f"{min(positions):.3f} .. {max(positions):.3f}"


def obstruction_summary(macro):
    width, height = macro.size
    layers = defaultdict(list)
    for layer, box in macro.obstructions:
        layers[layer].append(box)
    summary = {}
    for layer in set(layers) | set(macro.obstruction_polygons):
        boxes = layers[layer]
        area = union_area(boxes)
        polygons = macro.obstruction_polygons[layer]
        text = f"{len(boxes) + polygons} shape{'s' if len(boxes) + polygons != 1 else ''}, "
        if polygons:
            text += f"{polygons} of them polygons not summed, "
        if abs(area - width * height) <= 1e-6 * width * height:
            text += "whole footprint"
        else:
            text += f"{area:,.1f} um2 ({100 * area / (width * height):.1f}%)"
        summary[layer] = text
    return summary


def footprint(macro):
    width, height = macro.size
    return f"{width:g} x {height:g} um, {width * height:,.1f} um2, height {height / width:.3f} of width"


def report(old, new, tolerance):
    differences = compare(old, new)
    rows, moved = position_rows(old, new, tolerance)
    same_size = all(abs(a - b) <= tolerance for a, b in zip(old.size, new.size))
    if differences:
        verdict = (f"FAIL lef compare: {len(differences)} difference{'s' if len(differences) != 1 else ''} "
                   f"in pin names, directions, uses, layers, edges or order")
    else:
        changes = []
        changes.append("footprint the same" if same_size else "footprint differs")
        changes.append(f"{moved} pin{'s' if moved != 1 else ''} moved along {'its' if moved == 1 else 'their'} edge"
                       if moved else "no pin moved")
        verdict = (f"PASS lef compare: {len(old.pins)} pins with the same names, directions, uses, layers, edges "
                   f"and order; {', '.join(changes)}")
    ratio = 100 * new.size[0] * new.size[1] / (old.size[0] * old.size[1])
    lines = [verdict,
             f"old footprint: {footprint(old)} (MACRO {old.name}, {old.path})",
             f"new footprint: {footprint(new)}, {ratio:.1f}% of old (MACRO {new.name}, {new.path})",
             ""]

    lines.append("differences in pin names, directions, uses, layers, edges and order")
    lines += [f"  {difference}" for difference in differences] or ["  none"]
    lines.append("")

    lines.append(f"pins along each edge (um from the south or west end; moved: more than {tolerance:g} um)")
    header = ("edge", "old pins", "new pins", "moved", "old span", "new span", "largest move")
    table = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    for row in table:
        lines.append("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    others = sorted(set(pin.edge for pin in old.pins.values()) | set(pin.edge for pin in new.pins.values()))
    for edge in [edge for edge in others if edge not in EDGES]:
        names = sorted({pin.name for macro in (old, new) for pin in macro.pins.values() if pin.edge == edge})
        for name in names:
            counts = []
            for macro in (old, new):
                pin = macro.pins.get(name)
                if pin is None or pin.edge != edge:
                    counts.append("-")
                else:
                    counts.append(f"{len(pin.shapes)} shape{'s' if len(pin.shapes) != 1 else ''} on {' '.join(pin.layers)}")
            lines.append(f"  {edge}: {name}, old {counts[0]}, new {counts[1]}")
    lines.append("")

    lines.append("obstructions by layer")
    before, after = obstruction_summary(old), obstruction_summary(new)
    layers = sorted(set(before) | set(after), key=layer_key)
    if not layers:
        lines.append("  none")
    width = max([len(layer) for layer in layers] + [5])
    column = max([len(text) for text in before.values()] + [3])
    lines.append(f"  {'layer'.ljust(width)}  {'old'.ljust(column)}  new")
    for layer in layers:
        lines.append(f"  {layer.ljust(width)}  {before.get(layer, '-').ljust(column)}  {after.get(layer, '-')}")
    return lines, 1 if differences else 0


def layer_key(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (0, match[1], int(match[2])) if match else (1, name, 0)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract LEF with an earlier one: pin names, "
                                     "directions, uses, layers, edges and order must be the same; footprint, pin "
                                     "positions and obstructions are reported.")
    parser.add_argument("old", help="the earlier LEF, which the parent's floorplan was made with")
    parser.add_argument("new", help="the LEF to check")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="distance in um within which a shape is on an edge and a position is unchanged")
    args = parser.parse_args()

    try:
        old = read_macro(args.old, args.tolerance)
        new = read_macro(args.new, args.tolerance)
    except Unreadable as error:
        print(f"ERROR lef compare: {error}", file=sys.stderr)
        if args.out and os.path.exists(args.out):
            os.remove(args.out)
        return 2
    lines, status = report(old, new, args.tolerance)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
