#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import math
import os
import re
import sys
from pathlib import Path

from netlist import (CLOCK_GATE, FLOP, Unreadable, cell_parts, def_section, def_units, read_def_text, read_lef_sizes,
                     read_text)
from power_breakdown import UNITS, Structure
from through_spacing import Reader, Shapes, read_def_vias, read_lef

KINDS = ["logic", "registers", "clock gates", "repair buffers", "clock tree", "spares"]
REPAIR = re.compile(r"^((rebuffer|split|hold|input|output|load_slew|wire|max_length|fanout)\d+|\w+_port\d*)$")
SPARE = re.compile(r"^spare_g\d+_")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
THROUGH_PIN = re.compile(r"^dac_(in|out)_")
# wide M4 obstructions of the SRAMs need this much to the next macro
MACRO_SPACING = 0.072


def kit_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]
    return [str(folder / name) for name in names]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, bounds):
    return (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))


class Grid:
    """The die cut along every edge of the parts, each piece labelled by a function of its centre."""

    def __init__(self, die, boxes, label):
        xs = {die[0], die[2]}
        ys = {die[1], die[3]}
        for box in boxes:
            box = clip(box, die)
            if box[0] < box[2] and box[1] < box[3]:
                xs.update((box[0], box[2]))
                ys.update((box[1], box[3]))
        self.xs = sorted(xs)
        self.ys = sorted(ys)
        self.labels = [[label((self.xs[i] + self.xs[i + 1]) / 2, (self.ys[j] + self.ys[j + 1]) / 2)
                        for j in range(len(self.ys) - 1)] for i in range(len(self.xs) - 1)]

    def areas(self):
        found = collections.Counter()
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                found[self.labels[i][j]] += (self.xs[i + 1] - self.xs[i]) * (self.ys[j + 1] - self.ys[j])
        return found

    def spread(self, box):
        """The box's area by the labels of the pieces that it covers."""
        found = collections.Counter()
        first = max(bisect.bisect_right(self.xs, box[0]) - 1, 0)
        last = min(bisect.bisect_left(self.xs, box[2]), len(self.xs) - 1)
        bottom = max(bisect.bisect_right(self.ys, box[1]) - 1, 0)
        top = min(bisect.bisect_left(self.ys, box[3]), len(self.ys) - 1)
        for i in range(first, last):
            for j in range(bottom, top):
                part = overlap(box, (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1]))
                if part:
                    found[self.labels[i][j]] += part
        return found


# layout

class Layout:
    def __init__(self, path, lefs, plan_path):
        self.path = path
        text = read_text(path)
        if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise Unreadable(f"{path}: no END DESIGN, so the file is cut short")
        self.unit = def_units(text, path)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not die:
            raise Unreadable(f"{path}: no DIEAREA of two points")
        self.die = tuple(int(value) / self.unit for value in die.groups())

        tech = [lef for lef in lefs if re.search(r"^\s*LAYER\s+\S+\s*$", read_text(lef), re.M)]
        if not tech:
            raise Unreadable("no LEF given holds the layers")
        self.layers, lef_vias = read_lef(tech[0], self.unit)
        self.sizes, sites = read_lef_sizes(lefs)

        rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)
        if not rows:
            raise Unreadable(f"{path}: no ROW, so no core")
        left = bottom = math.inf
        right = top = -math.inf
        self.row_height = None
        for site, x, y, across, up in rows:
            if site not in sites:
                raise Unreadable(f"{path}: the site {site} is in no LEF given")
            self.site, self.row_height = sites[site]
            x, y = int(x) / self.unit, int(y) / self.unit
            left, bottom = min(left, x), min(bottom, y)
            right = max(right, x + int(across) * self.site)
            top = max(top, y + int(up) * self.row_height)
        self.core = (left, bottom, right, top)

        self.tracks = collections.defaultdict(list)
        for axis, start, count, step, layer in re.findall(
                r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M):
            self.tracks[layer, axis] += [(int(start) + index * int(step)) / self.unit for index in range(int(count))]
        if not self.tracks:
            raise Unreadable(f"{path}: no TRACKS")
        for key in self.tracks:
            self.tracks[key] = sorted(set(self.tracks[key]))

        self.cells = {}
        self.macros = {}
        _, components = def_section(text, "COMPONENTS", path)
        for record in components:
            words = record.split()
            if len(words) < 3:
                raise Unreadable(f"{path}: cannot read the component {record[:60]!r}")
            name, master = words[1].replace("\\", ""), words[2]
            if master not in self.sizes:
                raise Unreadable(f"{path}: the component {name} has the master {master}, which is in no LEF given")
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
            if not placed or placed[4] not in ORIENTS:
                raise Unreadable(f"{path}: the component {name} is not placed")
            width, height, kind = self.sizes[master]
            if placed[4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placed[2]) / self.unit, int(placed[3]) / self.unit
            box = (x, y, x + width, y + height)
            if kind == "BLOCK":
                self.macros[name] = (master, box)
            else:
                self.cells[name] = (master, box)

        self.pins = {}
        _, pins = def_section(text, "PINS", path)
        for record in pins:
            words = record.split()
            name = words[1].replace("\\", "")
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", record):
                continue
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
            shape = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if not placed or not shape:
                raise Unreadable(f"{path}: the pin {name} has no place or no shape")
            if placed[4] != "N":
                raise Unreadable(f"{path}: the pin {name} is turned ({placed[4]}), which is not read")
            x, y = int(placed[2]), int(placed[3])
            box = (x + int(shape[2]), y + int(shape[3]), x + int(shape[4]), y + int(shape[5]))
            box = tuple(value / self.unit for value in box)
            self.pins[name] = (shape[1], box)

        self.soft = []
        _, blockages = def_section(text, "BLOCKAGES", path, required=False)
        for record in blockages:
            if not record.split()[1:2] == ["PLACEMENT"]:
                continue
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                self.soft.append(tuple(int(value) / self.unit for value in rect))
        self.fences = {}
        _, regions = def_section(text, "REGIONS", path, required=False)
        for record in regions:
            rects = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            self.fences[record.split()[1]] = [tuple(int(value) / self.unit for value in rect) for rect in rects]

        self.supply = self.read_supply(text, lef_vias)
        self.design = read_def_text(text, path)
        del text

        plan = read_text(plan_path)
        try:
            self.plan = json.loads(plan)
            self.band = tuple(self.plan["through_band_um"])
            self.lanes = [tuple(lane) for lane in self.plan["lanes"]]
            self.history_y = min(place[1] for place in self.plan["history_places"])
            die_um = self.plan["die_um"]
        except (ValueError, KeyError, TypeError, IndexError) as error:
            raise Unreadable(f"{plan_path}: cannot read the floorplan summary ({error})")
        if abs(die_um[0] - self.die[2]) > 1e-3 or abs(die_um[1] - self.die[3]) > 1e-3:
            raise Unreadable(f"{plan_path}: the summary's die {die_um} is not the DEF's {self.die[2:]}")

    def read_supply(self, text, lef_vias):
        _, special = def_section(text, "SPECIALNETS", self.path)
        vias = dict(lef_vias)
        vias.update(read_def_vias(text, self.path))
        shapes = Shapes([name for name, layer in self.layers.items() if layer["type"] == "ROUTING"])
        reader = Reader(self.path, self.layers, vias, {}, shapes)
        for record in special:
            words = record.split()
            if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
                continue
            try:
                reader.special(record, words[1], f"{self.path}: special net {words[1]}")
            except (ValueError, IndexError, KeyError) as error:
                raise Unreadable(f"{self.path}: cannot read the special net {words[1]} ({type(error).__name__})")
        if not any(shapes.by_layer.values()):
            raise Unreadable(f"{self.path}: no supply wiring in SPECIALNETS")
        return {layer: [tuple(value / self.unit for value in shape[:4]) for shape in found]
                for layer, found in shapes.by_layer.items() if found}


def cell_kind(name, master, clock_cells):
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "taps"
    if SPARE.match(name):
        return "spares"
    base, _ = cell_parts(master)
    if base and CLOCK_GATE.match(base):
        return "clock gates"
    if base and FLOP.match(base):
        return "registers"
    if CLOCK_NAME.match(name) or name in clock_cells:
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


# power grid against the signal tracks

def union_length(intervals):
    total = 0.0
    end = -math.inf
    for start, stop in sorted(intervals):
        if stop <= end:
            continue
        total += stop - max(start, end)
        end = stop
    return total


def grid_blockage(layout, layers):
    """Each signal layer's share of track length within the core that the supply's shapes take: a track is blocked
    where a shape lies closer to its centre line than the layer's spacing plus half its width, and along the track
    from the shape's end to that spacing beyond."""
    found = []
    core = layout.core
    for name in layers:
        layer = layout.layers.get(name)
        if not layer or layer["direction"] not in ("horizontal", "vertical"):
            raise Unreadable(f"no direction for the layer {name} in the technology LEF")
        horizontal = layer["direction"] == "horizontal"
        tracks = layout.tracks.get((name, "Y" if horizontal else "X"), [])
        if not tracks:
            raise Unreadable(f"{layout.path}: no {'Y' if horizontal else 'X'} tracks on {name}")
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        start, stop = (core[0], core[2]) if horizontal else (core[1], core[3])
        tracks = [track for track in tracks if low <= track <= high]
        spacing = layer["spacing"] / layout.unit
        reach = spacing + layer["width"] / layout.unit / 2
        blocked = collections.defaultdict(list)
        shapes = layout.supply.get(name, [])
        for x0, y0, x1, y1 in shapes:
            across = (y0, y1) if horizontal else (x0, x1)
            along = (x0, x1) if horizontal else (y0, y1)
            first = bisect.bisect_right(tracks, across[0] - reach)
            last = bisect.bisect_left(tracks, across[1] + reach)
            begin, end = max(along[0] - spacing, start), min(along[1] + spacing, stop)
            if begin >= end:
                continue
            for index in range(first, last):
                blocked[index].append((begin, end))
        length = len(tracks) * (stop - start)
        taken = sum(union_length(intervals) for intervals in blocked.values())
        pitch = (tracks[-1] - tracks[0]) / (len(tracks) - 1) if len(tracks) > 1 else 0.0
        found.append((name, layer["direction"], len(tracks), pitch, len(shapes), taken / length))
    return found


# global route

def read_route_log(path):
    text = read_text(path)
    resources = {}
    congestion = {}
    block = re.search(r"Routing resources analysis:(.*?)\n\s*\n", text, re.S)
    if block:
        for layer, direction, original, derated, reduction in re.findall(
                r"^\s*(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%", block[1], re.M):
            resources[layer] = (direction.lower(), int(original), int(derated), float(reduction))
    block = re.search(r"Final congestion report:(.*?)\n\s*\n", text, re.S)
    if block:
        for layer, resource, demand, usage, horizontal, vertical, total in re.findall(
                r"^\s*(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", block[1], re.M):
            congestion[layer] = (int(resource), int(demand), float(usage), int(horizontal), int(vertical), int(total))
    if not resources or not congestion:
        raise Unreadable(f"{path}: no routing resources or final congestion table of the global router")
    return resources, congestion


def read_gcells(path):
    found = collections.defaultdict(list)
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["layer", "x0", "y0", "x1", "y1", "capacity", "usage"]:
        raise Unreadable(f"{path}: not a table of grid cells (layer x0 y0 x1 y1 capacity usage)")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            found[words[0]].append(tuple(float(value) for value in words[1:7]))
        except (ValueError, IndexError):
            raise Unreadable(f"{path} line {number}: cannot read {line[:60]!r}")
    if not found:
        raise Unreadable(f"{path}: no grid cells")
    return found


def read_congestion_report(path):
    text = read_text(path)
    found = []
    for kind, capacity, usage, x0, y0, x1, y1 in re.findall(
            r"violation type:\s*(\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
            r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        found.append((kind.lower(), int(capacity), int(usage), float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and len(found) != text.count("violation type"):
        raise Unreadable(f"{path}: cannot read every entry of the congestion report")
    return found


# tables

def table(title, header, rows, note=None):
    text = [title, "~" * len(title), ""]
    if note:
        text += [note, ""]
    text += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def um2(value):
    return f"{value:,.1f}"


def share(value, whole):
    return f"{100 * value / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="A layout's die by part, cell kind and unit, the supply grid's share "
                                     "of the signal tracks, global route's demand per layer and its hot spots, and "
                                     "the smallest outline that these support.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--plan", required=True, help="the floorplan's summary (floorplan.json)")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF (default: the kit's)")
    parser.add_argument("--route-log", help="log of the route stage, with the global router's tables")
    parser.add_argument("--gcells", help="grid cells of global route (flow/congestion.tcl)")
    parser.add_argument("--congestion-report", help="the global router's congestion report")
    parser.add_argument("--halo", type=float, default=0.5, help="the supply grid's halo around the SRAMs, um")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7", help="signal layers")
    parser.add_argument("--adjustment", type=float, default=0.25, help="the router's layer adjustment")
    parser.add_argument("--aspect", type=float, default=1.2, help="height over width")
    parser.add_argument("--density", type=float,
                        help="highest cell density outside the through band (default: that of the densest bin)")
    parser.add_argument("--target-area", type=float, help="die area to compare the outline with, um2")
    parser.add_argument("--bins", default="8x10", help="whitespace map, columns x rows")
    parser.add_argument("--fill-square", type=float, default=10.0, help="squares of fill against density, um")
    parser.add_argument("--out", help="reStructuredText tables (default: print only)")
    args = parser.parse_args()

    signal_layers = args.layers.split(",")
    try:
        layout = Layout(args.def_file, args.lef or kit_lefs(), args.plan)
        structure = Structure(layout.design)
        blockage = grid_blockage(layout, signal_layers)
        route = read_route_log(args.route_log) if args.route_log else None
        gcells = read_gcells(args.gcells) if args.gcells else None
        report = read_congestion_report(args.congestion_report) if args.congestion_report else None
        columns, rows = (int(value) for value in args.bins.split("x"))
    except Unreadable as error:
        print(f"area_breakdown: {error}")
        return 2
    except ValueError as error:
        print(f"area_breakdown: {error}")
        return 2

    die, core = layout.die, layout.core
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [box for _, box in layout.macros.values()]
    halos = [clip(grow(box, args.halo), core) for box in macros]
    channels = list(layout.soft)
    fences = [box for boxes in layout.fences.values() for box in boxes]
    band = (layout.band[0], core[1], layout.band[1], core[3])
    lane_top = max(lane[1] for lane in layout.lanes)

    # plan rows north to south and columns west to east
    plan_rows = [("north row", layout.history_y, core[3]), ("estimator", lane_top, layout.history_y)]
    plan_rows += [(f"lane {index}", low, high) for index, (low, high) in enumerate(layout.lanes)]
    plan_columns = [("west of band", core[0], band[0]), ("band", band[0], band[2]), ("east of band", band[2], core[2])]
    bin_width = (core[2] - core[0]) / columns
    bin_height = (core[3] - core[1]) / rows

    def part_at(x, y):
        if not inside(core, x, y):
            return "margin"
        if any(inside(box, x, y) for box in macros):
            return "macros"
        if any(inside(box, x, y) for box in halos):
            return "halos"
        if any(inside(box, x, y) for box in channels):
            return "pin channels"
        if any(inside(box, x, y) for box in fences):
            return "stage fences"
        if inside(band, x, y):
            return "band"
        return "cells"

    def label(x, y):
        row = next((name for name, low, high in plan_rows if low <= y < high), None)
        column = next((name for name, low, high in plan_columns if low <= x < high), None)
        cell = (min(int((x - core[0]) / bin_width), columns - 1), min(int((y - core[1]) / bin_height), rows - 1))
        return part_at(x, y), row, column, cell

    edges = macros + halos + channels + fences + [band, core]
    edges += [(core[0], low, core[2], high) for _, low, high in plan_rows]
    edges += [(low, core[1], high, core[3]) for _, low, high in plan_columns]
    for i in range(columns):
        for j in range(rows):
            x, y = core[0] + i * bin_width, core[1] + j * bin_height
            edges.append((x, y, x + bin_width, y + bin_height))
    grid = Grid(die, edges, label)
    areas = grid.areas()

    # cells by kind and unit, and where they stand
    by_kind = collections.Counter()
    count_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    placed = collections.Counter()
    for name, (master, box) in layout.cells.items():
        kind = cell_kind(name, master, structure.clock_cells)
        area = (box[2] - box[0]) * (box[3] - box[1])
        by_kind[kind] += area
        count_kind[kind] += 1
        if kind not in ("fill", "taps"):
            by_unit[structure.units.get(name, "top level")][kind] += area
        if kind != "fill":
            placed.update(grid.spread(box))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros)

    def total(counter, **keys):
        positions = {"part": 0, "row": 1, "column": 2, "cell": 3}
        return sum(value for key, value in counter.items()
                   if all(key[positions[field]] == wanted if not callable(wanted) else wanted(key[positions[field]])
                          for field, wanted in keys.items()))

    text = []

    # die by part
    part_names = ["margin", "macros", "halos", "pin channels", "stage fences", "band", "cells"]
    titles = {"margin": "margin between die and core", "macros": "SRAM macros",
              "halos": f"halos, {args.halo:g} um around each macro",
              "pin channels": "macro pin channels (soft blockages)",
              "stage fences": "through-bus stage fences", "band": "through band between the fences",
              "cells": "standard-cell area outside the band"}
    scales = {"margin": "yes, with the perimeter", "macros": "no", "halos": "no", "pin channels": "no",
              "stage fences": "no", "band": "with the height only", "cells": "yes"}
    part_rows = []
    for part in part_names:
        area = total(areas, part=part)
        inner = total(placed, part=part)
        part_rows.append([titles[part], um2(area), share(area, die_area), um2(inner) if part != "margin" else "-",
                          share(inner, area) if part not in ("margin", "macros") else "-", scales[part]])
    part_rows.append(["die", um2(die_area), "100.0%", um2(total(placed)), "", ""])
    text += table("Die by part", ["part", "um2", "share of die", "cells placed, um2", "cell density",
                                  "scales with outline"], part_rows,
                  f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x "
                  f"{core[3] - core[1]:.3f} um ({um2(core_area)} um2). Each piece of the die counts once, in the first "
                  "part of the list that holds it. Cells placed are all standard cells but fill and decap, taps "
                  "included; cell density is their share of the part.")

    # cells by kind
    cell_area = sum(by_kind.values())
    sites_beside = core_area - macro_area
    rows_out = []
    for kind in KINDS + ["taps", "fill"]:
        rows_out.append([kind, f"{count_kind[kind]:,}", um2(by_kind[kind]), share(by_kind[kind], sites_beside),
                         share(by_kind[kind], die_area)])
    empty = sites_beside - cell_area
    rows_out.append(["sites left without a cell", "", um2(empty), share(empty, sites_beside), share(empty, die_area)])
    text += table("Standard cells by kind", ["kind", "cells", "um2", "share of the sites beside the macros",
                                             "share of die"], rows_out,
                  "Registers include the scan flops, clock gates are the ICG cells, repair buffers the cells that the "
                  "repair steps name (rebuffer, split, hold, input and output buffers, load_slew, "
                  "*_port), the clock tree the clkbuf cells with every buffer and inverter on a clock net; remap "
                  "cells from timing repair are logic.")

    unit_rows = []
    for unit in UNITS:
        counter = by_unit.get(unit, collections.Counter())
        if not counter:
            continue
        unit_rows.append([unit] + [um2(counter[kind]) if counter[kind] else "" for kind in KINDS] +
                         [um2(sum(counter.values()))])
    unit_rows.append(["all"] + [um2(by_kind[kind]) for kind in KINDS] + [um2(sum(by_kind[kind] for kind in KINDS))])
    text += table("Standard cells by unit and kind, um2", ["unit"] + KINDS + ["all"], unit_rows,
                  "Registers and clock gates keep their unit in their names. Every other cell takes the unit of "
                  "most of the cells that it drives, failing that of its drivers, as in the placement picture.")

    # whitespace by region
    region_rows = []
    for row_name, _, _ in plan_rows:
        row = [row_name]
        for column_name, _, _ in plan_columns:
            sites = total(areas, row=row_name, column=column_name, part=lambda part: part not in ("macros", "margin"))
            used = total(placed, row=row_name, column=column_name, part=lambda part: part not in ("macros", "margin"))
            row += [um2(sites - used), share(sites - used, sites)]
        sites = total(areas, row=row_name, part=lambda part: part not in ("macros", "margin"))
        used = total(placed, row=row_name, part=lambda part: part not in ("macros", "margin"))
        region_rows.append(row + [um2(sites - used), share(sites - used, sites)])
    header = ["region"]
    for column_name, _, _ in plan_columns:
        header += [f"{column_name}, um2", "free"]
    text += table("Whitespace by region", header + ["row, um2", "free"], region_rows,
                  "Free site area is the core beside the macros less every standard cell but fill and decap, and "
                  "its share is of that site area. The rows are the plan's, north to south; lane k is the lane "
                  "band's k-th strip from the north.")

    map_rows = []
    densest = 0.0
    bin_area = bin_width * bin_height
    for j in reversed(range(rows)):
        row = [f"{core[1] + j * bin_height:.1f} to {core[1] + (j + 1) * bin_height:.1f}"]
        for i in range(columns):
            sites = total(areas, cell=(i, j), part=lambda part: part not in ("macros", "margin", "halos"))
            used = total(placed, cell=(i, j), part=lambda part: part not in ("macros", "margin", "halos"))
            crowded = sites > bin_area / 2
            row.append(share(sites - used, sites) + ("" if crowded else " *") if sites > 1 else "macro")
            x0 = core[0] + i * bin_width
            if crowded and (x0 + bin_width <= band[0] or x0 >= band[2]):
                densest = max(densest, used / sites)
        map_rows.append(row)
    text += table(f"Free share of the site area in {columns} x {rows} bins", ["y, um"] +
                  [f"x {core[0] + i * bin_width:.0f} to {core[0] + (i + 1) * bin_width:.0f}" for i in range(columns)],
                  map_rows, f"Bins of {bin_width:.2f} x {bin_height:.2f} um over the core, north at the top. Macros "
                  "and their halos hold no sites; a star marks a bin that they cover by more than half. The densest "
                  f"bin clear of the band and the macros holds cells on {100 * densest:.1f}% of its sites.")
    density = args.density or densest

    # supply grid
    grid_rows = []
    for name, direction, count, pitch, shapes, taken in blockage:
        grid_rows.append([name, direction, f"{pitch * 1000:.0f}", f"{count:,}", f"{shapes:,}", share(taken, 1),
                          um2(taken * core_area)])
    text += table("Supply grid on the signal layers", ["layer", "direction", "pitch, nm", "tracks in the core",
                                                       "supply shapes", "track length blocked",
                                                       "as core area, um2"], grid_rows,
                  "Counted are every shape of the supply nets on the layer (rails, straps, via-stack pads and "
                  "fill): a track is blocked where such a shape lies closer to its centre line than the layer's "
                  "spacing plus half its width, and from the shape's end to one spacing beyond. The grid holds no "
                  "placement blockage, so its cost is tracks alone.")

    # global route
    def where(x, y):
        _, row, column, _ = label(x, y)
        return f"{row or 'margin'}, {column or 'margin'}"

    hot = {}
    if route:
        resources, congestion = route
        route_rows = []
        for layer in signal_layers:
            if layer not in resources or layer not in congestion:
                continue
            direction, original, derated, reduction = resources[layer]
            resource, demand, usage, horizontal, vertical, overflow = congestion[layer]
            route_rows.append([layer, direction, f"{original:,}", f"{derated:,}", f"{reduction:.1f}%", f"{demand:,}",
                               f"{usage:.1f}%", str(overflow)])
        text += table("Global route by layer", ["layer", "direction", "resources", "after adjustment", "reduction",
                                                "demand", "demand over resources", "overflow"], route_rows,
                      "The router's own tables from the route stage's first global route, in grid-cell edges: "
                      "resources after blockages, then after the layer adjustment.")
    if gcells:
        hot_rows = []
        fill_rows = []
        worst_rows = []

        for layer in signal_layers:
            cells = gcells.get(layer)
            if not cells:
                continue
            tracks = sum(cell[4] for cell in cells)
            taken = sum(cell[5] for cell in cells)
            counts = collections.Counter()
            fills = collections.defaultdict(list)
            worst = []
            for x0, y0, x1, y1, capacity, usage in cells:
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                if capacity <= 0 or not inside(core, x, y) or any(inside(box, x, y) for box in halos):
                    continue
                reserve = math.ceil(args.adjustment * capacity - 1e-9)
                in_band = band[0] <= x < band[2]
                fills[in_band].append((usage - reserve) / (capacity - reserve))
                if usage >= capacity:
                    counts["full", in_band] += 1
                if usage > capacity:
                    counts["over", in_band] += 1
                    worst.append((usage - capacity, usage / capacity, x, y, capacity, usage))
            hot[layer] = (sum(fills[True]) / len(fills[True]), sum(fills[False]) / len(fills[False]))
            hot_rows.append([layer, f"{tracks:,.0f}", f"{taken:,.0f}", share(taken, tracks),
                             f"{counts['full', True]:,} / {counts['full', False]:,}",
                             f"{counts['over', True]} / {counts['over', False]}",
                             share(hot[layer][0], 1), share(hot[layer][1], 1)])
            for excess, ratio, x, y, capacity, usage in sorted(worst, reverse=True)[:3]:
                worst_rows.append([layer, f"({x:.1f}, {y:.1f})", where(x, y), f"{usage:.0f} of {capacity:.0f}"])
        text += table("Grid cells of global route by layer", ["layer", "tracks", "taken", "taken share",
                                                               "full, band / elsewhere", "over, band / elsewhere",
                                                               "band fill", "fill elsewhere"], hot_rows,
                      "From the routed database's grid (flow/congestion.tcl): tracks crossing each grid cell in the "
                      "layer's direction, and those taken by the router's reserve, blockages and wires. A cell is "
                      "full when no track is left outside the reserve and over when it cuts into the reserve. Fill "
                      "is the mean share of the tracks outside the reserve that are taken, over the core's cells "
                      f"beside the macros and their halos; the reserve is {args.adjustment:g} of the tracks, "
                      "rounded up, in each cell.")
        if worst_rows:
            text += table("Worst grid cells", ["layer", "centre, um", "region", "taken of tracks"], worst_rows)

        # fill against cell density in small squares clear of the band, the macros and their halos
        side = args.fill_square
        def square_of(x, y):
            return int((x - core[0]) // side), int((y - core[1]) // side)

        used = collections.Counter()
        for name, (master, box) in layout.cells.items():
            if not FILL.match(master):
                used[square_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)] += (box[2] - box[0]) * (box[3] - box[1])
        fills = collections.defaultdict(list)
        for layer in signal_layers:
            for x0, y0, x1, y1, capacity, usage in gcells.get(layer, []):
                if capacity > 0:
                    reserve = math.ceil(args.adjustment * capacity - 1e-9)
                    square = square_of((x0 + x1) / 2, (y0 + y1) / 2)
                    fills[layer, square].append((usage - reserve) / (capacity - reserve))
        steps = [0.0, 0.4, 0.5, 0.55, 0.6, 0.65, 0.7, 1.01]
        grouped = collections.defaultdict(list)
        for i in range(int((core[2] - core[0]) // side)):
            for j in range(int((core[3] - core[1]) // side)):
                box = (core[0] + i * side, core[1] + j * side, core[0] + (i + 1) * side, core[1] + (j + 1) * side)
                if box[2] > band[0] and box[0] < band[2] or any(overlap(halo, box) for halo in halos):
                    continue
                filled = used[i, j] / side ** 2
                step = max(index for index, low in enumerate(steps[:-1]) if filled >= low)
                grouped[step].append([sum(fills[layer, (i, j)]) / len(fills[layer, (i, j)]) for layer in signal_layers])
        fill_rows = []
        for step in sorted(grouped):
            found = grouped[step]
            row = [f"{100 * steps[step]:.0f} to {100 * min(steps[step + 1], 1):.0f}%", str(len(found))]
            for k in range(len(signal_layers)):
                values = [entry[k] for entry in found]
                row.append(f"{100 * sum(values) / len(values):.0f} / {100 * max(values):.0f}%")
            fill_rows.append(row)
        text += table(f"Fill against cell density in {side:g} um squares outside the band", ["density", "squares"] +
                      [f"{layer} mean / most" for layer in signal_layers], fill_rows,
                      "Squares clear of the band, the macros and their halos, with each cell counted in the square of "
                      "its centre; fill as above.")
    if report:
        by_region = collections.Counter()
        for kind, capacity, usage, x0, y0, x1, y1 in report:
            by_region[kind, where((x0 + x1) / 2, (y0 + y1) / 2)] += 1
        text += table("The router's congestion report", ["direction", "region", "entries"],
                      [[kind, region, str(count)] for (kind, region), count in sorted(by_region.items())])

    # pins per edge
    edge_pins = collections.defaultdict(list)
    for name, (layer, box) in layout.pins.items():
        edge = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else "south" if box[1] <= die[1]
                else "north" if box[3] >= die[3] else None)
        if edge is None:
            print(f"area_breakdown: the pin {name} is on no edge of the die")
            return 2
        edge_pins[edge].append((name, layer))
    pin_rows = []
    pin_need = {}
    for edge in ("north", "south", "west", "east"):
        found = edge_pins[edge]
        layers = sorted({layer for _, layer in found})
        pitch_layer = EDGE_LAYERS[edge]
        direction = "Y" if edge in ("west", "east") else "X"
        tracks = layout.tracks.get((pitch_layer, direction))
        pitch = (tracks[-1] - tracks[0]) / (len(tracks) - 1)
        through = sum(1 for name, _ in found if THROUGH_PIN.match(name))
        need = (len(found) + through) * pitch
        pin_need[edge] = need
        length = (die[2] - die[0]) if edge in ("north", "south") else (die[3] - die[1])
        pin_rows.append([edge, str(len(found)), ", ".join(layers), f"{pitch * 1000:.0f}", str(through),
                         f"{need:.2f}", f"{length:.2f}", share(need, length)])
    text += table("Pins by edge", ["edge", "pins", "layers", "track pitch, nm", "through-bus pins", "tracks need, um",
                                   "edge, um", "share of the edge"], pin_rows,
                  "A pin takes one track of its layer, a through-bus pin two, as the floorplan spaces them.")

    # smallest outline: width w, height the aspect times w in whole rows
    margin = core[0] - die[0]
    fixed = total(areas, part=lambda part: part in ("macros", "halos", "pin channels"))
    band_width = band[2] - band[0]
    band_cells = total(placed, part=lambda part: part in ("stage fences", "band"))
    band_density = band_cells / total(areas, part=lambda part: part in ("stage fences", "band"))
    outside_density = total(placed, part="cells") / total(areas, part="cells")
    cells_all = total(placed)
    west_span = max([box[2] - core[0] + MACRO_SPACING for box in macros if box[2] <= band[0]], default=0.0)
    east_span = max([core[2] - box[0] for box in macros + channels if box[0] >= band[2]], default=0.0)
    row_width = west_span + band_width + east_span

    def outline(width):
        width = math.ceil(width / layout.site - 1e-9) * layout.site
        height = math.ceil(args.aspect * width / layout.row_height - 1e-9) * layout.row_height
        return width, height

    def density_fits(width, limit, in_band=band_density):
        width, height = outline(width)
        core_height = height - 2 * margin
        sites = (width - 2 * margin) * core_height - fixed
        band_sites = band_width * core_height
        return in_band * band_sites + limit * (sites - band_sites) >= cells_all

    def smallest(test):
        width = 2 * margin + layout.site
        while not test(width):
            width += layout.site
        return outline(width)

    limits = [
        ("north row: macros, pin channels and the through band side by side",
         outline(row_width + 2 * margin), f"core width {row_width:.3f} um = {west_span:.3f} (history SRAMs, channels) "
         f"+ {band_width:.3f} (band) + {east_span:.3f} (coefficient SRAM, channel)", True),
        ("cell density", smallest(lambda width: density_fits(width, density)),
         f"{um2(cells_all)} um2 of cells; band held at its {100 * band_density:.1f}%, the rest at most "
         f"{100 * density:.1f}% (now {100 * outside_density:.1f}%); {um2(fixed)} um2 of macros, halos and channels",
         True),
        ("cell density, the band as dense as the rest", smallest(lambda width: density_fits(width, density, density)),
         f"band and the rest at {100 * density:.1f}%", False),
        ("pin pitch, north and south", outline(max(pin_need["north"], pin_need["south"]) + 2 * margin),
         f"{max(pin_need['north'], pin_need['south']):.2f} um of M5 tracks", True),
        ("pin pitch, west and east", outline((max(pin_need["west"], pin_need["east"]) + 2 * margin) / args.aspect),
         f"{max(pin_need['west'], pin_need['east']):.2f} um of M4 tracks", True),
    ]
    if hot:
        growth = density / outside_density
        scaled = {name: hot[name][1] * growth for name in hot}
        worst = max(scaled, key=scaled.get)
        note = (f"fill grows with the density, {growth:.2f} times: {worst} from {100 * hot[worst][1]:.0f}% to "
                f"{100 * scaled[worst]:.0f}% of its tracks outside the reserve")
        size = None
        if scaled[worst] > 1:
            reachable = outside_density / hot[worst][1]
            size = smallest(lambda width: density_fits(width, reachable))
            note += f"; full at {100 * reachable:.0f}% density"
        limits.append((f"routing outside the band, {worst}", size, note, True))
    limit_rows = []
    first = None
    for name, size, note, binding in limits:
        if size is None:
            limit_rows.append([name, "", "", "", note])
            continue
        area = size[0] * size[1]
        if binding and (first is None or area > first[1]):
            first = (name, area, size)
        limit_rows.append([name, f"{size[0]:.3f} x {size[1]:.3f}", um2(area), share(area, die_area), note])
    text += table(f"Smallest outline at height {args.aspect:g} times width", ["limit", "die, um", "um2",
                                                                           "of this die", "arithmetic"], limit_rows,
                  "Each limit alone, with the outline snapped to whole sites and rows; the largest binds first. The "
                  "row with the band as dense as the rest is no limit but shows what the band's density costs.")
    sweep = []
    for percent in range(55, 81, 5):
        size = smallest(lambda width: density_fits(width, percent / 100))
        sweep.append([f"{percent}%", f"{size[0]:.3f} x {size[1]:.3f}", um2(size[0] * size[1]),
                      share(size[0] * size[1], die_area)])
    text += table("Cell-density limit against the density outside the band", ["density", "die, um", "um2",
                                                                               "of this die"], sweep)
    summary = (f"first limit: {first[0]}, die {first[2][0]:.3f} x {first[2][1]:.3f} um, {um2(first[1])} um2, "
               f"{share(first[1], die_area)} of this die")
    if args.target_area:
        width = outline(math.sqrt(args.target_area / args.aspect))[0]
        while width * outline(width)[1] > args.target_area:
            width -= layout.site
        width, height = outline(width)
        core_height = height - 2 * margin
        band_sites = band_width * core_height
        sites = (width - 2 * margin) * core_height - fixed - band_sites
        needed = (cells_all - band_density * band_sites) / sites
        summary += (f"; the target of {um2(args.target_area)} um2 ({share(args.target_area, die_area)}) gives "
                    f"{width:.3f} x {height:.3f} um, where the cells outside the band stand at {100 * needed:.1f}%")
    text += [summary, ""]

    output = "\n".join(text)
    if args.out:
        Path(args.out).write_text(output)
    print(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
