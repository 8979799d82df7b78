#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import defaultdict

from netlist import Unreadable, def_section, def_units, read_text

KINDS = ("through", "clock", "signal", "power")
KIND_TITLES = {"through": "through bus", "clock": "clock", "signal": "signal", "power": "power"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BIN = 500


def tech_lef():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return os.path.join(platform, "asap7_tech_1x_201209.lef")


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def orient_rect(rect, orient):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# technology LEF

def lef_words(text):
    # quoted strings hold the LEF58 properties, which are not read
    text = re.sub(r'"[^"]*"|#[^\n]*', " ", text)
    return text.replace(";", " ; ").split()


def read_lef(path, per_micron):
    words = lef_words(read_text(path))
    layers = {}
    vias = {}
    index = 0

    def block_end(name, start):
        for position in range(start, len(words) - 1):
            if words[position] == "END" and words[position + 1] == name:
                return position
        raise Unreadable(f"{path}: no END {name}")

    def statements(start, end):
        found, current = [], []
        for word in words[start:end]:
            if word == ";":
                found.append(current)
                current = []
            else:
                current.append(word)
        return found

    def dbu(value):
        return round(float(value) * per_micron)

    while index < len(words):
        word = words[index]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(words):
            name = words[index + 1]
            end = block_end(name, index + 2)
            body = statements(index + 2, end)
            if word == "LAYER":
                layer = {"type": None, "direction": None, "width": None, "spacing": None}
                for statement in body:
                    if statement[0] == "TYPE":
                        layer["type"] = statement[1]
                    elif statement[0] == "DIRECTION":
                        layer["direction"] = statement[1].lower()
                    elif statement[0] == "WIDTH" and len(statement) == 2 and layer["width"] is None:
                        layer["width"] = dbu(statement[1])
                    elif statement[0] == "SPACING" and len(statement) == 2 and layer["spacing"] is None:
                        layer["spacing"] = dbu(statement[1])
                    elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and layer["spacing"] is None:
                        # the first entry of the table, for the narrowest wire and the shortest run
                        first = statement.index("WIDTH")
                        layer["spacing"] = dbu(statement[first + 2])
                layers[name] = layer
            elif word == "VIA":
                shapes = defaultdict(list)
                current = None
                if body and body[0] and body[0][0].upper() == "DEFAULT":
                    body[0] = body[0][1:]
                for statement in body:
                    if statement[0] == "LAYER":
                        current = statement[1]
                    elif statement[0] in ("RECT", "POLYGON"):
                        values = [dbu(value) for value in statement[3 if statement[1] == "MASK" else 1:]]
                        xs, ys = values[0::2], values[1::2]
                        shapes[current].append((min(xs), min(ys), max(xs), max(ys)))
                    elif statement[0] in ("VIARULE", "CUTSIZE"):
                        raise Unreadable(f"{path}: the via {name} is generated from a rule, which is not read in a LEF")
                vias[name] = dict(shapes)
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = block_end(word, index + 1) + 2
        elif word == "END":
            index += 2
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1
    return layers, vias


# DEF vias and rules

def generated_via(name, fields, path):
    try:
        cut_x, cut_y = int(fields["CUTSIZE"][0]), int(fields["CUTSIZE"][1])
        bottom, _, top = fields["LAYERS"][:3]
        space_x, space_y = int(fields["CUTSPACING"][0]), int(fields["CUTSPACING"][1])
        enclosure = [int(value) for value in fields["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
        origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])[:2]]
        offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    except (KeyError, ValueError, IndexError):
        raise Unreadable(f"{path}: cannot read the generated via {name}")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = {}
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
        (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
        (top, enclosure[2], enclosure[3], offset[2], offset[3]),
    ):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes[layer] = [(x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)]
    return shapes


def read_def_vias(text, path):
    _, records = def_section(text, "VIAS", path, required=False)
    vias = {}
    for record in records:
        words = record.split()
        name = words[1]
        shapes = defaultdict(list)
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{path}: cannot read {words[index]!r} in the via {name}")
            key = words[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values = []
                while index < len(words) and words[index] != "+":
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                start = index
                while index < len(words) and words[index] != "+":
                    index += 1
                fields[key] = words[start:index]
        vias[name] = generated_via(name, fields, path) if "VIARULE" in fields else dict(shapes)
    return vias


def read_rules(text, path):
    _, records = def_section(text, "NONDEFAULTRULES", path, required=False)
    rules = {}
    for record in records:
        words = record.split()
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry = {}
                position = index + 2
                while position + 1 < len(words) and words[position] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    entry[words[position]] = int(words[position + 1])
                    position += 2
                layers[words[index + 1]] = entry
        rules[words[1]] = layers
    return rules


# DEF wiring

class Shapes:
    def __init__(self, checked, wires_only=False):
        self.by_layer = {layer: [] for layer in checked}
        self.wires_only = wires_only

    def add(self, layer, x1, y1, x2, y2, net, taper=False):
        if layer in self.by_layer:
            self.by_layer[layer].append((x1, y1, x2, y2, net, taper))

    def add_via(self, vias, name, x, y, orient, net, taper=False):
        if self.wires_only:
            return
        for layer, rects in vias[name].items():
            if layer in self.by_layer:
                for rect in rects:
                    if orient != "N":
                        rect = orient_rect(rect, orient)
                    self.add(layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3], net, taper)


def wire(shapes, layer, start, end, width, net, taper, where):
    (x1, y1, start_ext), (x2, y2, end_ext) = start, end
    if x1 != x2 and y1 != y2:
        raise Unreadable(f"{where}: a diagonal wire on {layer}, which is not read")
    half = width / 2
    first = half if start_ext is None else start_ext
    last = half if end_ext is None else end_ext
    if (x1, y1) > (x2, y2):
        first, last = last, first
        x1, y1, x2, y2 = x2, y2, x1, y1
    if y1 == y2:
        shapes.add(layer, x1 - first, y1 - half, x2 + last, y2 + half, net, taper)
    else:
        shapes.add(layer, x1 - half, y1 - first, x2 + half, y2 + last, net, taper)


def point(words, index, last, where):
    # ( x y [extension] ), where '*' repeats the previous coordinate
    try:
        if words[index] != "(":
            raise ValueError
        x = last[0] if words[index + 1] == "*" else int(words[index + 1])
        y = last[1] if words[index + 2] == "*" else int(words[index + 2])
        if words[index + 3] == ")":
            return (x, y, None), index + 4
        if words[index + 4] == ")":
            return (x, y, int(words[index + 3])), index + 5
    except (ValueError, TypeError, IndexError):
        pass
    raise Unreadable(f"{where}: cannot read the point {' '.join(words[index:index + 5])!r}")


class Reader:
    def __init__(self, path, layers, vias, rules, shapes):
        self.path = path
        self.layers = layers
        self.vias = vias
        self.rules = rules
        self.shapes = shapes
        self.switched = {}
        self.lengths = defaultdict(lambda: [0, 0])

    def other_layer(self, via, layer):
        # a via in the middle of a path takes the path on to its other metal
        if (via, layer) not in self.switched:
            metals = [name for name in self.vias[via] if name in self.layers and self.layers[name]["type"] == "ROUTING"]
            others = [metal for metal in metals if metal != layer]
            self.switched[via, layer] = others[0] if len(others) == 1 and layer in metals else layer
        return self.switched[via, layer]

    def width(self, layer, rule):
        if layer not in self.layers:
            raise Unreadable(f"{self.path}: the layer {layer} is not in the LEF")
        ruled = self.rules.get(rule, {}).get(layer, {}).get("WIDTH") if rule else None
        return ruled or self.layers[layer]["width"]

    def regular(self, words, net, rule, where, measured=False):
        # layer [TAPER | TAPERRULE rule] then points, vias, patches and virtual points, paths split by NEW
        index = 0
        while index < len(words):
            layer = words[index]
            index += 1
            taper = False
            width = self.width(layer, rule)
            if index < len(words) and words[index] == "TAPER":
                taper = True
                width = self.width(layer, None)
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                taper = True
                width = self.width(layer, words[index + 1])
                index += 2
            if index < len(words) and words[index] == "STYLE":
                raise Unreadable(f"{where}: a wire with a STYLE, which is not read")
            last = None
            virtual = False
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    current, index = point(words, index, last, where)
                    if last is not None and not virtual:
                        wire(self.shapes, layer, last, current, width, net, taper, where)
                        if measured:
                            self.lengths[layer][taper] += abs(current[0] - last[0]) + abs(current[1] - last[1])
                    last, virtual = current, False
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    current, index = point(words, index + 1, last, where)
                    last, virtual = current, True
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise Unreadable(f"{where}: cannot read the patch {' '.join(words[index:index + 7])!r}")
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    if not self.shapes.wires_only:
                        self.shapes.add(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, net, taper)
                    index += 7
                elif word in self.vias:
                    if last is None:
                        raise Unreadable(f"{where}: the via {word} has no point")
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    self.shapes.add_via(self.vias, word, last[0], last[1], orient, net, taper)
                    layer = self.other_layer(word, layer)
                    width = self.width(layer, None if taper else rule)
                    last = (last[0], last[1], None)
                else:
                    raise Unreadable(f"{where}: cannot read {word!r} in the wiring")
            index += 1

    def net(self, record, rule_name):
        words = record.split()
        name = words[1]
        where = f"{self.path}: net {name}"
        use = None
        rule = None
        wiring = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                while index < len(words) and words[index] != ")":
                    index += 1
            index += 1
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"{where}: cannot read {words[index]!r}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            if key == "USE":
                use = words[index + 2]
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
                if rule not in self.rules:
                    raise Unreadable(f"{where}: the rule {rule} is not in NONDEFAULTRULES")
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring.append(words[index + 2:end])
            elif key in ("SUBNET", "SHIELDNET"):
                raise Unreadable(f"{where}: + {key}, which is not read")
            index = end
        kind = "signal"
        if rule == rule_name:
            kind = "through"
        elif use == "CLOCK":
            kind = "clock"
        elif use in ("POWER", "GROUND"):
            kind = "power"
        return name, kind, rule, wiring

    def special(self, record, net, where):
        words = record.split()
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                while index < len(words) and words[index] != ")":
                    index += 1
            index += 1
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"{where}: cannot read {words[index]!r}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.special_wiring(words, index, net, where)
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values = []
                while index < len(words) and words[index] != "+":
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                if not self.shapes.wires_only:
                    self.shapes.add(layer, min(xs), min(ys), max(xs), max(ys), net)
            elif key == "VIA":
                name = words[index]
                index += 1
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if name not in self.vias:
                    raise Unreadable(f"{where}: the via {name} is defined nowhere")
                while index < len(words) and words[index] == "(":
                    current, index = point(words, index, None, where)
                    self.shapes.add_via(self.vias, name, current[0], current[1], orient, net)
            else:
                while index < len(words) and words[index] != "+":
                    index += 1

    def special_wiring(self, words, index, net, where):
        # layer width [+ SHAPE kind] [+ MASK n] then points and vias, paths split by NEW
        while True:
            layer = words[index]
            if layer not in self.layers:
                raise Unreadable(f"{where}: the layer {layer} is not in the LEF")
            width = int(words[index + 1])
            index += 2
            last = None
            while index < len(words):
                word = words[index]
                if word == "+":
                    if words[index + 1] in ("SHAPE", "MASK"):
                        index += 3
                        continue
                    if words[index + 1] == "STYLE":
                        raise Unreadable(f"{where}: a special wire with a STYLE, which is not read")
                    return index
                if word == "NEW":
                    index += 1
                    break
                if word == "(":
                    current, index = point(words, index, last, where)
                    if last is not None:
                        wire(self.shapes, layer, last, current, width, net, False, where)
                    last = current
                elif word == "MASK":
                    index += 2
                elif word in self.vias:
                    if last is None:
                        raise Unreadable(f"{where}: the via {word} has no point")
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    places = [(0, 0)]
                    if index < len(words) and words[index] == "DO":
                        across, up, step_x, step_y = (int(words[index + offset]) for offset in (1, 3, 5, 6))
                        places = [(column * step_x, row * step_y) for column in range(across) for row in range(up)]
                        index += 7
                    for shift_x, shift_y in places:
                        self.shapes.add_via(self.vias, word, last[0] + shift_x, last[1] + shift_y, orient, net)
                    layer = self.other_layer(word, layer)
                else:
                    raise Unreadable(f"{where}: cannot read {word!r} in the special wiring")
            else:
                return index

    def pin(self, record, net_of):
        words = record.split()
        where = f"{self.path}: pin {words[1]}"
        net = None
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = words[index + 1]
                index += 2
            elif word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 1
            elif word in ("LAYER", "POLYGON"):
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = []
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] not in ("(", ")"):
                        values.append(int(words[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                ports[-1][0].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif word in ("PLACED", "FIXED", "COVER"):
                place, index = point(words, index + 1, None, where)
                ports[-1][1] = (place[0], place[1], words[index])
                index += 1
            elif word == "VIA":
                raise Unreadable(f"{where}: a pin via, which is not read")
            else:
                index += 1
        if net is None:
            raise Unreadable(f"{where}: no NET")
        for rects, place in ports:
            if place is None or self.shapes.wires_only:
                continue
            x, y, orient = place
            for layer, rect in rects:
                rect = orient_rect(rect, orient)
                self.shapes.add(layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3], net_of(net))


# measurement

def union_length(intervals):
    intervals.sort()
    total = 0
    start, end = intervals[0]
    for low, high in intervals[1:]:
        if low > end:
            total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    return total + end - start


def neighbours(shapes, spacing, kinds):
    # through-bus shapes go into bins, grown by the layer's rule spacing; every other shape looks up its own bins
    found = defaultdict(lambda: {"runs": defaultdict(list), "gap": None, "where": None, "ruled": False})
    for layer, limit in spacing.items():
        listed = shapes.by_layer[layer]
        through = [shape for shape in listed if kinds[shape[4]] == "through"]
        if not through:
            continue
        bins = defaultdict(list)
        for number, (x1, y1, x2, y2, _, _) in enumerate(through):
            for column in range(int((x1 - limit) // BIN), int((x2 + limit) // BIN) + 1):
                for row in range(int((y1 - limit) // BIN), int((y2 + limit) // BIN) + 1):
                    bins[column, row].append(number)
        left = min(shape[0] for shape in through) - limit
        bottom = min(shape[1] for shape in through) - limit
        right = max(shape[2] for shape in through) + limit
        top = max(shape[3] for shape in through) + limit
        for shape in listed:
            x1, y1, x2, y2, net, _ = shape
            if x2 < left or x1 > right or y2 < bottom or y1 > top:
                continue
            other_through = kinds[net] == "through"
            candidates = set()
            for column in range(int(x1 // BIN), int(x2 // BIN) + 1):
                for row in range(int(y1 // BIN), int(y2 // BIN) + 1):
                    candidates.update(bins.get((column, row), ()))
            for number in candidates:
                tx1, ty1, tx2, ty2, tnet, taper = through[number]
                if tnet == net or (other_through and tnet > net):
                    continue
                gap_x = x1 - tx2 if x1 - tx2 > tx1 - x2 else tx1 - x2
                if gap_x >= limit:
                    continue
                gap_y = y1 - ty2 if y1 - ty2 > ty1 - y2 else ty1 - y2
                if gap_y >= limit or (gap_x >= 0 and gap_y >= 0):
                    continue
                if gap_y < 0 and gap_x < 0:
                    # overlapping metal of two nets: a short, counted at no distance
                    gap = 0
                    if -gap_x >= -gap_y:
                        run = ("x", max(x1, tx1), min(x2, tx2), max(y1, ty1), min(y2, ty2))
                    else:
                        run = ("y", max(y1, ty1), min(y2, ty2), max(x1, tx1), min(x2, tx2))
                elif gap_x >= 0:
                    gap = gap_x
                    run = ("y", max(y1, ty1), min(y2, ty2), min(x2, tx2), max(x1, tx1))
                else:
                    gap = gap_y
                    run = ("x", max(x1, tx1), min(x2, tx2), min(y2, ty2), max(y1, ty1))
                axis, low, high, side_low, side_high = run
                if high <= low:
                    continue
                pair = found[tnet, net]
                pair["runs"][layer, axis, side_low, side_high].append((low, high))
                if not taper:
                    pair["ruled"] = True
                if pair["gap"] is None or (gap, low - high, low) < (pair["gap"], -pair["length"], pair["low"]):
                    pair.update(gap=gap, length=high - low, low=low)
                    along, across = (low + high) / 2, (side_low + side_high) / 2
                    pair["where"] = (layer, along, across) if axis == "x" else (layer, across, along)
    return found


def main():
    parser = argparse.ArgumentParser(description="Wires of other nets closer to the through bus than its routing rule's "
                                     "spacing, on a routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", default=tech_lef(), help="technology LEF (default: the kit's asap7_tech_1x_201209.lef)")
    parser.add_argument("--rule", default="through_spacing", help="the non-default rule that marks the through bus")
    parser.add_argument("--min-nets", type=int, default=257, help="fewest nets that must carry the rule")
    parser.add_argument("--max-pairs", type=int, default=0, help="most pairs allowed below the rule's spacing")
    parser.add_argument("--worst", type=int, default=10, help="pairs listed")
    parser.add_argument("--skip-power", action="store_true", help="leave pairs with the supply nets out of the count")
    parser.add_argument("--skip-taper", action="store_true", help="leave out pairs that lie only beside taper wires")
    parser.add_argument("--wires-only", action="store_true", help="read wires alone, without via pads, patches and pins")
    args = parser.parse_args()

    started = time.time()
    try:
        text = read_text(args.def_file)
        per_micron = def_units(text, args.def_file)
        if not os.path.isfile(args.lef):
            raise Unreadable(f"{args.lef}: no such file")
        layers, lef_vias = read_lef(args.lef, per_micron)
        rules = read_rules(text, args.def_file)
        if args.rule not in rules:
            raise Unreadable(f"{args.def_file}: the rule {args.rule} is not in NONDEFAULTRULES")
        spacing = {layer: entry["SPACING"] for layer, entry in rules[args.rule].items() if "SPACING" in entry}
        if not spacing:
            raise Unreadable(f"{args.def_file}: the rule {args.rule} gives no spacing")
        for layer in spacing:
            if layer not in layers or layers[layer]["width"] is None or layers[layer]["spacing"] is None:
                raise Unreadable(f"{args.lef}: no width or spacing for {layer}")
        vias = dict(lef_vias)
        vias.update(read_def_vias(text, args.def_file))

        shapes = Shapes(spacing, args.wires_only)
        reader = Reader(args.def_file, layers, vias, rules, shapes)
        names = []
        kinds = []
        number_of = {}

        def net_number(name, kind):
            if name not in number_of:
                number_of[name] = len(names)
                names.append(name)
                kinds.append(kind)
            return number_of[name]

        _, special = def_section(text, "SPECIALNETS", args.def_file, required=False)
        _, records = def_section(text, "NETS", args.def_file)
        for record in special:
            words = record.split()
            use = words[words.index("USE") + 1] if "USE" in words else None
            kind = "power"
            if use == "CLOCK":
                kind = "clock"
            elif use in ("SIGNAL", "SCAN", "RESET", "TIEOFF", "ANALOG"):
                kind = "signal"
            net = net_number(words[1], kind)
            reader.special(record, net, f"{args.def_file}: special net {words[1]}")
        for record in records:
            name, kind, rule, paths = reader.net(record, args.rule)
            if kind == "signal" and name in number_of:
                kind = kinds[number_of[name]]
            net = net_number(name, kind)
            kinds[net] = kind
            for path in paths:
                reader.regular(path, net, rule, f"{args.def_file}: net {name}", kind == "through")
        _, pins = def_section(text, "PINS", args.def_file, required=False)
        for record in pins:
            reader.pin(record, lambda name: net_number(name, "signal"))
        del text, records, special
    except Unreadable as error:
        print(f"through_spacing: {error}")
        return 2
    except (ValueError, IndexError, KeyError, TypeError) as error:
        print(f"through_spacing: {args.def_file}: cannot read the wiring ({type(error).__name__}: {error})")
        return 2

    through_nets = kinds.count("through")
    if through_nets < args.min_nets:
        print(f"through_spacing: {args.def_file}: {through_nets} nets carry the rule {args.rule}, fewer than {args.min_nets}")
        return 2
    through_shapes = {layer: sum(1 for shape in shapes.by_layer[layer] if kinds[shape[4]] == "through") for layer in spacing}
    if not sum(through_shapes.values()):
        print(f"through_spacing: {args.def_file}: the {through_nets} ruled nets have no wiring on {', '.join(spacing)}")
        return 2

    found = neighbours(shapes, spacing, kinds)

    # pairs and lengths by layer and kind
    table = defaultdict(lambda: [0, 0])
    pairs = []
    for (through, other), entry in found.items():
        lengths = defaultdict(int)
        for (layer, _, _, _), intervals in entry["runs"].items():
            lengths[layer] += union_length(intervals)
        kind = kinds[other]
        rows = list(lengths) + ["all"] + (["ruled"] if entry["ruled"] else [])
        for row in rows:
            table[row, kind][0] += 1
            table[row, kind][1] += lengths[row] if row in lengths else sum(lengths.values())
        pairs.append((sum(lengths.values()), entry["gap"], through, other, sorted(lengths), entry["where"], entry["ruled"]))
    elapsed = time.time() - started

    um = 1.0 / per_micron
    print(f"{args.def_file}: {through_nets} nets carry the rule {args.rule}, "
          f"with {sum(through_shapes.values())} shapes on {', '.join(spacing)}")
    print(f"{'layer':6} {'direction':11} {'width nm':>9} {'LEF spacing':>12} {'rule spacing':>13} {'shapes':>8} "
          f"{'wire um':>9} {'taper um':>9}")
    for layer in spacing:
        lef = layers[layer]
        ruled, taper = reader.lengths[layer]
        note = "" if spacing[layer] == 2 * lef["spacing"] else "  (not twice the LEF spacing)"
        print(f"{layer:6} {lef['direction'] or '-':11} {reader.width(layer, args.rule) * um * 1000:9.0f} "
              f"{lef['spacing'] * um * 1000:12.0f} {spacing[layer] * um * 1000:13.0f} {through_shapes[layer]:8d} "
              f"{(ruled + taper) * um:9.1f} {taper * um:9.2f}{note}")
    print()
    print("pairs of a through-bus net and a neighbour closer than the rule's spacing along a parallel run, "
          "and run length in um")
    header = " ".join(f"{KIND_TITLES[kind]:>12} {'um':>7}" for kind in KINDS)
    print(f"{'layer':10} {header}")
    for row, title in [(layer, layer) for layer in spacing] + [("all", "all"), ("ruled", "ruled")]:
        cells = " ".join(f"{table[row, kind][0]:12d} {table[row, kind][1] * um:7.2f}" for kind in KINDS)
        print(f"{title:10} {cells}")
    print("a pair counts on each layer where it occurs and once in 'all'; "
          "'ruled' holds the pairs beside a wire that the router drew with the rule, not only beside taper wires")

    def counted(pair):
        return (pair[6] or not args.skip_taper) and (kinds[pair[3]] != "power" or not args.skip_power)

    pairs.sort(key=lambda pair: (-pair[0], pair[1]))
    listed = [pair for pair in pairs if counted(pair)]
    if listed:
        print()
        print(f"{'through-bus net':22} {'neighbour':36} {'kind':12} {'layers':9} {'gap nm':>7} {'run um':>7}  where, um")
        for length, gap, through, other, layer_list, where, ruled in listed[:args.worst]:
            taper = "" if ruled else ", taper"
            print(f"{names[through]:22} {names[other]:36} {KIND_TITLES[kinds[other]]:12} {','.join(layer_list):9} "
                  f"{gap * um * 1000:7.0f} {length * um:7.3f}  {where[0]} {where[1] * um:.3f} {where[2] * um:.3f}{taper}")
    left_out = [what for what, skipped in (("supply nets", args.skip_power), ("pairs beside taper wires only", args.skip_taper),
                                           ("via pads, patches and pins", args.wires_only)) if skipped]
    print(f"measured in {elapsed:.1f} s" + (f"; {' and '.join(left_out)} not counted" if left_out else ""))

    total = len(listed)
    verdict = "PASS" if total <= args.max_pairs else "FAIL"
    print(f"{verdict} through spacing: {total} pairs of a through-bus net and a neighbour closer than the rule "
          f"{args.rule} allows, at most {args.max_pairs}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
