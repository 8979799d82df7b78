#!/usr/bin/env python3
"""Write the integration notes' figures from a final layout and its measurements."""
import argparse
import hashlib
import json
import math
import os
import re
import statistics
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

from netlist import Unreadable, def_section, def_units, read_design, read_lef_sizes, read_text
from scan_shift import Netlist, trace

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CHAINS = 16
SHIFT_PERIOD_NS = 10
# each mode's clock periods; the speed grade sets the core clock's in func
PERIOD_PS = {"func": {"clk": 1000.0, "cfg_clk": 4000.0}, "shift": {"clk": 10000.0, "cfg_clk": 10000.0}}
WORKLOADS = ("full_load", "partial_load", "idle", "idle_adc_stop")
INSTANCES = 4
LANES = 8
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

# timing groups of ports: name, port pattern, clock, the constraints' budget key
INTERFACES = [
    ("ADC samples, reference, valid", r"adc_(sample|ref|valid)_i", "clk", "adc"),
    ("ADC trims, reference select", r"adc_(trim|ref_sel)_o", "clk", "adc"),
    ("DSP samples, valid", r"dsp_\w+_o", "clk", "dsp"),
    ("config stream in", r"cfg_(in_data|in_valid|in_last|out_ready)_i", "cfg_clk", "cfg"),
    ("config stream out", r"cfg_(in_ready|out_data|out_valid|out_last)_o", "cfg_clk", "cfg"),
    ("through bus in", r"dac_in_\w+", "clk", "dac"),
    ("through bus out", r"dac_out_\w+", "clk", "dac"),
    ("core reset", r"rst_n", "clk", "test"),
    ("config reset", r"cfg_rst_n", "cfg_clk", "test"),
]
SCAN_INTERFACES = [
    ("scan in, chains 0 to 14", r"scan_in\[([0-9]|1[0-4])\]", "clk", "test"),
    ("scan out, chains 0 to 14", r"scan_out\[([0-9]|1[0-4])\]", "clk", "test"),
    ("scan in, chain 15", r"scan_in\[15\]", "cfg_clk", "test"),
    ("scan out, chain 15", r"scan_out\[15\]", "cfg_clk", "test"),
]

# pin tables by interface, in the order of the specification's port list
PIN_GROUPS = [
    ("ADC", ["adc_sample_i", "adc_ref_i", "adc_valid_i", "adc_ref_sel_o", "adc_trim_o"]),
    ("DSP", ["dsp_sample_o", "dsp_valid_o"]),
    ("config", ["cfg_clk", "cfg_rst_n", "cfg_in_data_i", "cfg_in_valid_i", "cfg_in_last_i", "cfg_in_ready_o",
                "cfg_out_data_o", "cfg_out_valid_o", "cfg_out_last_o", "cfg_out_ready_i"]),
    ("through bus", ["dac_in_data_i", "dac_in_valid_i", "dac_out_data_o", "dac_out_valid_o"]),
    ("clock, reset and test", ["clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]),
]


class Missing(Exception):
    pass


def number(text):
    return math.inf if text.upper() == "INF" else float(text)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if str(cell) != "" else f"   {'*' if index == 0 else ' '} -")
    return "\n".join(lines) + "\n"


def ps(value, digits=1):
    if math.isinf(value):
        return "unconstrained"
    return f"{value:+.{digits}f}" if value < 0 else f"{value:.{digits}f}"


def signed(value):
    return "unconstrained" if math.isinf(value) else f"{value:+.1f}"


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# provenance: the checkout, and the stage stamps of the build held against it

def provenance(flow):
    def git(*words):
        done = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
        return done.stdout.strip() if done.returncode == 0 else ""

    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    stamps = sorted(flow.glob("*.inputs"))
    if not stamps:
        raise Missing(f"{flow}: no stage stamps (*.inputs)")
    differ = set()
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match or match[2].startswith("build/"):
                continue
            path = ROOT / match[2]
            if not path.is_file() or sha256(path) != match[1]:
                differ.add(match[2])
    return commit, dirty, sorted(differ)


# pins and supply from the final DEF

def read_pins(def_path):
    text = read_text(def_path)
    unit = def_units(text, def_path)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Unreadable(f"{def_path}: no DIEAREA")
    width, height = int(die[3]) / unit, int(die[4]) / unit
    _, records = def_section(text, "PINS", def_path)
    pins = {}
    supply = {}
    for record in records:
        name = record.split()[1].replace("\\", "")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", record)
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not direction or not place or not shapes:
            raise Unreadable(f"{def_path}: cannot read the pin {record[:60]!r}")
        x, y = int(place[1]), int(place[2])
        boxes = [(layer, (x + int(x0)) / unit, (y + int(y0)) / unit, (x + int(x1)) / unit, (y + int(y1)) / unit)
                 for layer, x0, y0, x1, y1 in shapes]
        if "+ SPECIAL" in record or "USE POWER" in record or "USE GROUND" in record:
            supply[name] = boxes
            continue
        if len(boxes) != 1:
            raise Unreadable(f"{def_path}: the signal pin {name} has {len(boxes)} shapes")
        layer, x0, y0, x1, y1 = boxes[0]
        # a pin touches its edge; the ECO round leaves only its part inside the die
        edge = {x0 <= 0: "west", x1 >= width: "east", y0 <= 0: "south", y1 >= height: "north"}.get(True)
        if edge is None:
            raise Unreadable(f"{def_path}: the pin {name} is on no edge of the die")
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        pins[name] = {"direction": direction[1].lower(), "layer": layer, "edge": edge, "along": along,
                      "size": (round(x1 - x0, 4), round(y1 - y0, 4))}
    return text, unit, (width, height), pins, supply


def outline_grid(text, unit, def_path):
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{def_path}: no ROW")
    xs = [int(x) for _, x, _, _, _ in rows]
    ys = sorted({int(y) for _, _, y, _, _ in rows})
    steps = {int(step) for _, _, _, _, step in rows}
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        tracks.setdefault((layer, axis), (int(start) / unit, int(step) / unit))
    if len(ys) < 2 or len(steps) != 1:
        raise Unreadable(f"{def_path}: the rows have no single height and site")
    height = ys[1] - ys[0]
    east = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows)
    return {"rows": len(ys), "row_height": height / unit, "site": steps.pop() / unit, "tracks": tracks,
            "core": (min(xs) / unit, ys[0] / unit, east / unit, (ys[-1] + height) / unit)}


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def pin_rows(pins):
    buses = {}
    for name, pin in pins.items():
        bus, bit = bus_of(name)
        buses.setdefault(bus, []).append((bit, pin))
    rows = {}
    for bus, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        edges = {pin["edge"] for _, pin in bits}
        layers = {pin["layer"] for _, pin in bits}
        if len(edges) != 1 or len(layers) != 1:
            raise Unreadable(f"the port {bus} lies on {sorted(edges)} and {sorted(layers)}; the table wants one each")
        edge = edges.pop()
        places = [pin["along"] for _, pin in bits]
        axis = "y" if edge in ("west", "east") else "x"
        if len(bits) == 1:
            rows[bus] = [bus, bits[0][1]["direction"], edge, layers.pop(), "1", f"{axis} = {um(places[0])}", "", ""]
            continue
        steps = [round(after - before, 4) for before, after in zip(places, places[1:])]
        usual = statistics.median(abs(step) for step in steps)
        runs = [[]]
        for step in steps:
            # a step well over the usual one starts the next group, such as the next lane's pins
            if abs(step) > 1.5 * usual:
                runs.append([])
            else:
                runs[-1].append(abs(step))
        toward = {("y", True): "north", ("y", False): "south", ("x", True): "east", ("x", False): "west"}
        rising = [step > 0 for step in steps]
        if all(rising) or not any(rising):
            order = f"toward the {toward[(axis, rising[0])]}"
        else:
            order = "mixed"
        inner = [step for run in runs for step in run]
        if max(inner) > 2 * min(inner):
            spacing = f"uneven, {um(min(steps, key=abs))} to {um(max(abs(step) for step in steps))}"
        elif max(inner) - min(inner) < 1e-4:
            spacing = um(min(inner))
        else:
            spacing = f"{um(min(inner))} to {um(max(inner))}"
        if len(runs) > 1 and not spacing.startswith("uneven"):
            sizes = {len(run) + 1 for run in runs}
            spacing += f", in {len(runs)} groups" + (f" of {sizes.pop()}" if len(sizes) == 1 else "")
        low, high = bits[0][0], bits[-1][0]
        rows[bus] = [f"{bus}[{high}:{low}]", bits[0][1]["direction"], edge, layers.pop(), str(len(bits)),
                     f"{axis} = {um(places[0])} to {um(places[-1])}", f"bit {low} first, {order}", spacing]
    return rows


def stripes(boxes, vertical):
    found = []
    for layer, x0, y0, x1, y1 in boxes:
        found.append((layer, (x0, x1) if vertical else (y0, y1)))
    return found


def supply_rows(supply):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in supply:
            raise Unreadable(f"the final DEF has no {net} pin")
        by_layer = {}
        for layer, x0, y0, x1, y1 in supply[net]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for x0, y0, x1, y1 in boxes)
            widths = {round((x1 - x0) if vertical else (y1 - y0), 4) for x0, y0, x1, y1 in boxes}
            pitches = {round(after - before, 4) for before, after in zip(centres, centres[1:])}
            axis = "x" if vertical else "y"
            rows.append([net, layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                         "/".join(um(width) for width in sorted(widths)),
                         "/".join(um(pitch) for pitch in sorted(pitches)) or "",
                         f"{axis} = {um(centres[0])} to {um(centres[-1])}"])
    return rows


# what the abstract obstructs

def read_obstructions(lef_path):
    text = read_text(lef_path)
    body = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{lef_path}: no OBS section")
    found = {}
    layer = None
    for line in body[1].splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise Unreadable(f"{lef_path}: cannot read {line.strip()!r} in OBS")
            found.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        elif words:
            raise Unreadable(f"{lef_path}: cannot read {line.strip()!r} in OBS")
    return found


def wire_lengths(text, def_path, section):
    _, nets = def_section(text, section, def_path)
    unit = def_units(text, def_path)
    lengths = Counter()
    for record in nets:
        words = record.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= len(words):
                index += 1
                continue
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] != "(":
                if words[index] in ("ROUTED", "NEW", "RECT", "VIRTUAL") or words[index].startswith("VIA"):
                    break
                index += 1
            points = []
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = close + 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / unit
    return lengths


# timing sessions

def grade_periods(core_ps):
    periods = {mode: dict(clocks) for mode, clocks in PERIOD_PS.items()}
    periods["func"]["clk"] = core_ps
    return periods


def limits_period(limits_path):
    limits = tomllib.loads(read_text(limits_path))
    for clock in limits.get("timing", {}).get("clock", []):
        if "clk" in clock.get("name", []) and "func" in clock.get("modes", []) and "period_ns" in clock:
            return 1000 * clock["period_ns"]
    raise Unreadable(f"{limits_path}: no period_ns for clk in func")


def read_timing(path, periods):
    if not path.is_file():
        raise Missing(f"{path}: no timing figures; run make integration")
    session = {"clock_pins": [], "ports": {}, "stage_pins": [], "budget": {}, "period": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "session" and len(words) == 3:
            session["mode"], session["corner"] = words[1:]
        elif kind == "clock_pin" and len(words) == 6:
            session["clock_pins"].append((words[1], words[2], words[3], number(words[4]), number(words[5])))
        elif kind == "port" and len(words) == 7:
            session["ports"][words[1]] = {"direction": words[2], "setup": number(words[3]), "hold": number(words[4]),
                                          "early": number(words[5]), "late": number(words[6])}
        elif kind == "stage_pin" and len(words) == 4:
            session["stage_pins"].append((words[1], number(words[2]), number(words[3])))
        elif kind == "budget" and len(words) % 2 == 1:
            session["budget"] = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
        elif kind == "period" and len(words) % 2 == 1:
            session["period"] = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
        elif kind == "worst" and len(words) == 3:
            session["worst"] = (number(words[1]), number(words[2]))
        else:
            raise Unreadable(f"{path}: cannot read {line[:60]!r}")
    for key in ("mode", "corner", "worst"):
        if key not in session:
            raise Unreadable(f"{path}: no {key} line")
    if not session["clock_pins"] or not session["ports"] or not session["stage_pins"] or not session["budget"]:
        raise Unreadable(f"{path}: clock pins, ports, stage pins or budgets are missing")
    # a session timed at another grade's period would give that grade's slacks
    for clock, period in periods[session["mode"]].items():
        found = session["period"].get(clock)
        if found is None or abs(found - period) > 0.01:
            timed = "no period" if found is None else f"a period of {found:g} ps"
            raise Unreadable(f"{path}: {clock} has {timed} in {session['mode']}, where the grade gives {period:g} ps")
    return session


def arrivals(session):
    found = {}
    for clocks, cell, pin, early, late in session["clock_pins"]:
        if "," in clocks:
            raise Unreadable(f"{pin} is reached by {clocks}; each clock pin should see one clock")
        kind = "sram" if cell.startswith("fakeram") else "register"
        found.setdefault((clocks, kind), []).append((pin, (early + late) / 2))
    return found


def clock_rows(sessions):
    means = {}
    for (mode, corner), session in sessions.items():
        found = arrivals(session)
        for clock in ("clk", "cfg_clk"):
            registers = [time for _, time in found.get((clock, "register"), [])]
            if not registers:
                raise Unreadable(f"{clock} reaches no register in {mode} at {corner}")
            means[(mode, clock, corner)] = statistics.fmean(registers)
    rows = []
    for clock in ("clk", "cfg_clk"):
        for corner in CORNERS:
            found = arrivals(sessions[("func", corner)])
            registers = [time for _, time in found[(clock, "register")]]
            mean = means[("func", clock, corner)]
            macros = [time for _, time in found.get((clock, "sram"), [])]
            sram = f"{min(macros):.1f} to {max(macros):.1f}" if macros else "none"
            rows.append([f"``{clock}``", corner, str(len(registers)), f"{min(registers):.1f}", f"{mean:.1f}",
                         f"{max(registers):.1f}", f"{max(registers) - min(registers):.1f}", sram])
    return rows, means


def interface_ports(session, pattern):
    regex = re.compile(pattern + r"(\[\d+\])?")
    return {name: port for name, port in session["ports"].items() if regex.fullmatch(name)}


def port_rows(sessions, means, interfaces, mode, corners, periods):
    inputs, outputs = [], []
    for label, pattern, clock, key in interfaces:
        for corner in corners:
            session = sessions[(mode, corner)]
            ports = interface_ports(session, pattern)
            if not ports:
                raise Unreadable(f"no port matches {pattern}")
            if key not in session["budget"]:
                raise Unreadable(f"the constraints give no {key} budget")
            budget = session["budget"][key]
            period = periods[mode][clock]
            mean = means[(mode, clock, corner)]
            directions = {port["direction"] for port in ports.values()}
            if len(directions) != 1:
                raise Unreadable(f"{label}: ports of both directions")
            setup = min(port["setup"] for port in ports.values())
            hold = min(port["hold"] for port in ports.values())
            if directions == {"input"}:
                inputs.append([label, f"``{clock}``", f"{budget:.0f}", corner, f"{mean:.1f}", f"{mean + budget:.1f}",
                               signed(setup), f"{mean:.1f}", signed(hold)])
            else:
                latest = max(port["late"] for port in ports.values())
                earliest = min(port["early"] for port in ports.values())
                outputs.append([label, f"``{clock}``", f"{budget:.0f}", corner, f"{mean:.1f}",
                                f"{period + mean - budget:.1f}", f"{latest:.1f}", signed(setup), f"{earliest:.1f}",
                                signed(hold)])
    return inputs, outputs


# through-bus stages: where their registers sit, and the slack on each side

def placements(text, unit, def_path):
    _, records = def_section(text, "COMPONENTS", def_path)
    sizes, _ = read_lef_sizes([KIT_LEF / name for name in CELL_LEFS])
    stages = {"first": [], "second": []}
    macros = []
    lanes = {lane: [] for lane in range(LANES)}
    for record in records:
        words = record.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if master.startswith("fakeram"):
            if not place:
                raise Unreadable(f"{def_path}: the macro {name} is not placed")
            macros.append((name, master, int(place[1]) / unit, int(place[2]) / unit, place[3]))
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        if lane:
            if not place or master not in sizes or int(lane[1]) not in lanes:
                raise Unreadable(f"{def_path}: {name} is not placed, or its {master} is in no cell LEF")
            lanes[int(lane[1])].append((int(place[1]) / unit + sizes[master][0] / 2,
                                        int(place[2]) / unit + sizes[master][1] / 2))
        if not name.startswith("u_through."):
            continue
        if not place:
            raise Unreadable(f"{def_path}: {name} is not placed")
        point = (int(place[1]) / unit, int(place[2]) / unit)
        if name.startswith("u_through.first_"):
            stages["first"].append(point)
        elif name.startswith(("u_through.out_data", "u_through.out_valid")):
            stages["second"].append(point)
    for stage, points in stages.items():
        if not points:
            raise Unreadable(f"{def_path}: no register of through-bus stage {stage}")
    if not macros:
        raise Unreadable(f"{def_path}: no SRAM macro")
    for lane, points in lanes.items():
        if not points:
            raise Unreadable(f"{def_path}: no cell of lane {lane}")
    return stages, sorted(macros), lanes


# each lane's pin groups against the cells that carry the lane's name, which are its registers and clock gates

def lane_rows(pins, lanes, width, height):
    def group(buses):
        members = []
        for bus in buses:
            bits = sorted(bit for name, bit in map(bus_of, pins) if name == bus)
            if not bits or len(bits) % LANES or bits != list(range(len(bits))):
                raise Unreadable(f"the port {bus} does not split into {LANES} lanes")
            members.append((bus, len(bits) // LANES))
        return members

    def span(names):
        chosen = [pins[name] for name in names]
        edges = {pin["edge"] for pin in chosen}
        if len(edges) != 1:
            raise Unreadable(f"{names[0]} and its lane's pins lie on {sorted(edges)}")
        edge = edges.pop()
        low, high = min(pin["along"] for pin in chosen), max(pin["along"] for pin in chosen)
        middle = (low + high) / 2
        centre = {"west": (0.0, middle), "east": (width, middle), "south": (middle, 0.0), "north": (middle, height)}[edge]
        axis = "y" if edge in ("west", "east") else "x"
        return f"{edge}, {axis} = {um(low)} to {um(high)}", centre

    def apart(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    adc = group(["adc_sample_i", "adc_trim_o"])
    dsp = group(["dsp_sample_o"])
    rows = []
    for lane in range(LANES):
        points = lanes[lane]
        centroid = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))
        row = [str(lane), str(len(points)), f"({centroid[0]:.1f}, {centroid[1]:.1f})"]
        for members in (adc, dsp):
            names = [f"{bus}[{lane * size + bit}]" for bus, size in members for bit in range(size)]
            place, centre = span(names)
            row += [place, f"{apart(centre, centroid):.1f}", f"{min(apart(centre, point) for point in points):.1f}"]
        rows.append(row)
    return rows


def macro_rows(macros, lef_folder):
    rows = []
    for name, master, x, y, orient in macros:
        text = read_text(lef_folder / f"{master}.lef")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if not size:
            raise Unreadable(f"{master}.lef: no SIZE")
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\w+)\s*;", text, re.M)), key=lambda layer: (len(layer), layer))
        rows.append([f"``{name}``", f"``{master}``", f"{um(float(size[1]))} x {um(float(size[2]))}",
                     f"({um(x)}, {um(y)}) {orient}", f"{layers[0]} to {layers[-1]}"])
    return rows


def through_rows(sessions, stages, height):
    box = {}
    for stage, points in stages.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box[stage] = (min(xs), min(ys), max(xs), max(ys))
    place_rows = [
        ["one (``u_through.first_*``)", str(len(stages["first"])),
         f"x = {um(box['first'][0])} to {um(box['first'][2])}, y = {um(box['first'][1])} to {um(box['first'][3])}",
         f"{um(height - box['first'][3])} to {um(height - box['first'][1])} from the north edge"],
        ["two (``u_through.out_*``)", str(len(stages["second"])),
         f"x = {um(box['second'][0])} to {um(box['second'][2])}, y = {um(box['second'][1])} to {um(box['second'][3])}",
         f"{um(box['second'][1])} to {um(box['second'][3])} from the south edge"],
    ]
    slack_rows = []
    for corner in CORNERS:
        session = sessions[("func", corner)]
        into = interface_ports(session, r"dac_in_\w+").values()
        out = interface_ports(session, r"dac_out_\w+").values()
        between = [pin for pin in session["stage_pins"] if pin[0].startswith("u_through.out_")]
        if not into or not out or not between:
            raise Unreadable("the timing figures lack the through bus's ports or stage two")
        slack_rows.append([corner,
                           f"{min(port['late'] + port['setup'] for port in into):.1f}",
                           signed(min(port["setup"] for port in into)),
                           signed(min(port["hold"] for port in into)),
                           signed(min(setup for _, setup, _ in between)),
                           signed(min(hold for _, _, hold in between)),
                           f"{max(port['late'] for port in out):.1f}",
                           signed(min(port["setup"] for port in out)),
                           signed(min(port["hold"] for port in out))])
    return place_rows, slack_rows


# scan chains of the final netlist

def chain_rows(netlist_path):
    design = read_design(netlist_path)
    netlist = Netlist(design)
    problems = []
    traced = trace(netlist, CHAINS, problems)
    if problems:
        raise Unreadable("; ".join(problems[:4]))
    inputs = {netlist.port_net(name): name for name in ("clk", "cfg_clk")}
    rows = []
    total = 0
    for index, (flops, inverting) in enumerate(traced):
        clocks = Counter(netlist.clock_port(netlist.pin(flop, "CLK"), inputs) for flop in flops)
        if len(clocks) != 1 or None in clocks:
            raise Unreadable(f"chain {index} is clocked by {dict(clocks)}")
        total += len(flops)
        rows.append([str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``", f"``{next(iter(clocks))}``",
                     str(len(flops)), "inverted" if inverting else "upright"])
    scan_flops = sum(1 for instance in design.instances if netlist.is_scan_flop(instance))
    return rows, total, scan_flops


# power and IR drop, where the measurements exist and are newer than the layout

def measured_design(settings):
    values = dict(re.findall(r"^set (def|netlist|spef) \{([^}]*)\}$", read_text(settings), re.M))
    if "def" not in values or "spef" not in values:
        raise Unreadable(f"{settings}: no def or spef setting")
    return values


WORKLOAD_NAMES = {"full_load": "full load", "partial_load": "partial load", "idle": "idle",
                  "idle_adc_stop": "idle with MODE.adc_stop"}


def power_section(power_dir, report_path, limits_path, def_path):
    layout_time = def_path.stat().st_mtime
    limits = tomllib.loads(read_text(limits_path))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Unreadable(f"{limits_path}: no [power] macro_mw")
    macros = re.findall(r"^\s*-\s+\S+\s+(fakeram\w+)", read_text(def_path), re.M)
    if not macros or any(master not in macro_mw for master in macros):
        raise Unreadable(f"{def_path}: no SRAM macro, or one without a budget in {limits_path}")
    budget = sum(macro_mw[master] for master in macros)
    lines = []
    logs = {name: power_dir / f"{name}.power.log" for name in WORKLOADS}
    found = [path for path in logs.values() if path.is_file()]
    notes = []
    unused = [[WORKLOAD_NAMES[name], "not measured on this layout", "", "", "", "", ""] for name in WORKLOADS]
    designs = [measured_design(power_dir / f"{name}.settings.tcl") for name in WORKLOADS] if len(found) == len(logs) else []
    if len(found) != len(logs):
        notes.append(f"The workload power was not measured on this build (no ``{power_dir}/*.power.log``).")
        rows = unused
    elif any(path.stat().st_mtime < layout_time for path in found):
        notes.append("The workload power in the build is older than the final layout and is not used.")
        rows = unused
    elif any(Path(design["def"]).resolve() != def_path.resolve() for design in designs):
        notes.append(f"The workload power in the build was measured on ``{designs[0]['def'] or designs[0]['netlist']}``, "
                     f"not on the final layout, and is not used.")
        rows = unused
    else:
        parasitics = "extracted parasitics" if all(design["spef"] for design in designs) else "parasitics estimated from placement"
        notes.append(f"The workload power was measured at TT on the final layout with {parasitics}.")
        groups = {}
        for name, path in logs.items():
            text = path.read_text(errors="replace")
            values = {group: float(total) * 1e3 for group, total in
                      re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)}
            if "Total" not in values:
                raise Unreadable(f"{path}: no power total")
            groups[name] = values
        full = groups["full_load"]["Total"] - groups["full_load"].get("Macro", 0.0) - groups["full_load"].get("Pad", 0.0)
        rows = []
        for name in WORKLOADS:
            values = groups[name]
            cells = values["Total"] - values.get("Macro", 0.0) - values.get("Pad", 0.0)
            memories = values.get("Macro", 0.0) + budget
            share = "" if name == "full_load" else f"{100 * cells / full:.1f}%"
            rows.append([WORKLOAD_NAMES[name], f"{cells:.2f}", f"{values.get('Clock', 0.0):.2f}", f"{memories:.2f}",
                         f"{cells + memories:.2f}", f"{INSTANCES * (cells + memories):.1f}", share])
        notes.append(f"The SRAM column is the macros' Liberty figure plus the budget per macro that sign-off adds "
                     f"({', '.join(f'{master} {value:g} mW' for master, value in sorted(macro_mw.items()))}; "
                     f"{budget:g} mW for the {len(macros)} macros) in every workload, so it and every total are "
                     f"estimates, and pessimistic where the SRAMs are idle. The last "
                     f"column is the ratio that the specification limits (idle at most 15%, partial load at most 55%).")
    lines.append(table(["Workload", "Standard cells, mW", "of which clock, mW", "SRAMs, mW (estimate)",
                        "One instance, mW (estimate)", f"{INSTANCES} instances, mW (estimate)",
                        "Standard cells, share of full load"], rows))
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Unreadable(f"{limits_path}: no [limits] ir_drop_pct")
    figures = None
    if not report_path.is_file():
        notes.append(f"Sign-off power and IR drop were not run on this build (no ``{report_path}``).")
    elif report_path.stat().st_mtime < layout_time:
        notes.append("The sign-off report in the build is older than the final layout and is not used.")
    else:
        figures = json.loads(report_path.read_text()).get("figures", {})
        if "power_mw" not in figures or "ir_drop_pct" not in figures:
            notes.append(f"``{report_path}`` holds no power or IR figure (its run left those checks out).")
            figures = None
    if figures:
        rows = [["full-load power, standard cells and SRAMs (estimate)", f"{figures['power_mw']:.2f} mW", ""],
                ["of which SRAMs (estimate)", f"{figures.get('macro_power_mw', math.nan):.2f} mW", ""],
                ["static IR drop, worst rail", f"{figures['ir_drop_pct']:.2f}% ({figures.get('ir_drop_mv', math.nan):.2f} mV)",
                 f"at most {limit:g}%"]]
    else:
        rows = [["full-load power, standard cells and SRAMs (estimate)", "not measured", ""],
                ["static IR drop, worst rail", "not measured", f"at most {limit:g}%"]]
    lines.append(table(["Sign-off figure", "Value", "Limit"], rows))
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow build folder, such as build/flow/taps5")
    parser.add_argument("--power", required=True, help="folder of the workload power measurement")
    parser.add_argument("--signoff-report", required=True, help="sign-off report.json of the final layout")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "viana_tsc.limits.toml"),
                        help="the grade's sign-off limits, whose core clock period must be --period-ps")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS["func"]["clk"],
                        help="the speed grade's core clock period in func (default %(default)g)")
    parser.add_argument("--grade", default="1.0 GHz", help="the speed grade's name in the text, such as '1,100 MHz'")
    parser.add_argument("--timing", help="folder of the grade's timing sessions (default FLOW/integration)")
    parser.add_argument("--out", required=True, help="generated reStructuredText file")
    parser.add_argument("--run", default="", help="the run record that the layout belongs to, such as 'run 14'")
    args = parser.parse_args()
    flow = Path(args.flow)

    try:
        def_path = flow / "final.def"
        lef_path = flow / "views" / "viana_tsc.lef"
        netlist_path = flow / "final.v"
        for path in (def_path, lef_path, netlist_path):
            if not path.is_file():
                raise Missing(f"{path}: missing")
        commit, dirty, differ = provenance(flow)
        limited = limits_period(Path(args.limits))
        if abs(limited - args.period_ps) > 0.5:
            raise Unreadable(f"{args.limits} gives clk a period of {limited:g} ps, not --period-ps {args.period_ps:g}")
        periods = grade_periods(args.period_ps)
        timing = Path(args.timing) if args.timing else flow / "integration"
        sessions = {(mode, corner): read_timing(timing / f"timing_{mode}_{corner}.txt", periods)
                    for mode in MODES for corner in CORNERS}

        text, unit, (width, height), pins, supply = read_pins(def_path)
        rows = pin_rows(pins)
        listed = [bus for _, buses in PIN_GROUPS for bus in buses]
        unlisted = sorted(set(rows) - set(listed))
        if unlisted:
            raise Unreadable(f"ports in no pin group: {', '.join(unlisted)}")
        obstructions = read_obstructions(lef_path)
        wires = wire_lengths(text, def_path, "NETS")
        supply_wires = wire_lengths(text, def_path, "SPECIALNETS")
        stages, macros, lanes = placements(text, unit, def_path)
        lanes = lane_rows(pins, lanes, width, height)
        memory_rows = macro_rows(macros, KIT_LEF)
        rows_and_tracks = outline_grid(text, unit, def_path)
        del text

        clocks, means = clock_rows(sessions)
        func_inputs, func_outputs = port_rows(sessions, means, INTERFACES, "func", CORNERS, periods)
        shift_inputs, shift_outputs = port_rows(sessions, means, SCAN_INTERFACES, "shift", ("SS", "FF"), periods)
        place_rows, through_slack = through_rows(sessions, stages, height)
        chains, chained, scan_flops = chain_rows(netlist_path)
        longest = max(int(row[4]) for row in chains)
        power_lines, power_notes = power_section(Path(args.power), Path(args.signoff_report), Path(args.limits), def_path)
    except (Missing, Unreadable, OSError, ValueError) as error:
        print(f"integration_figures: {error}")
        return 2

    out = []

    def section(name, *parts):
        out.append(f".. {name} start\n")
        out.extend(parts)
        out.append(f".. {name} end\n")

    state = f"commit {commit}" + (" with local changes" if dirty else "")
    built = ("The layout's stage stamps match the RTL, constraints and scripts of the checkout."
             if not differ else
             "The layout's stage stamps do not match the checkout for " + ", ".join(f"``{name}``" for name in differ) + ".")
    out.append(f".. generated by scripts/integration_figures.py (make integration); edits are overwritten\n\n")
    section("source",
            f"These figures, for the {args.grade} grade (``clk`` at {args.period_ps:g} ps), were generated by "
            f"``make integration`` at {state} from the layout in ``{flow}`` "
            + (f"of {args.run} " if args.run else "") +
            f"(``final.def`` SHA-256 {sha256(def_path)[:12]}). {built}\n\n")

    grid = rows_and_tracks
    outline = [
        ["die", f"{um(width)} x {um(height)} um ({width * height:.1f} um2)"],
        ["origin", "lower left corner of the die, (0, 0) in the LEF"],
        ["height over width", f"{height / width:.3f}"],
        ["placement rows", f"{grid['rows']} rows of {um(grid['row_height'])} um, site width {um(grid['site'])} um"],
        ["core", f"({um(grid['core'][0])}, {um(grid['core'][1])}) to ({um(grid['core'][2])}, {um(grid['core'][3])}) um"],
    ]
    for layer, axis in (("M4", "Y"), ("M5", "X")):
        if (layer, axis) not in grid["tracks"]:
            print(f"integration_figures: the final DEF has no {layer} {axis} tracks")
            return 2
        start, step = grid["tracks"][(layer, axis)]
        outline.append([f"{layer} pin tracks", f"{axis.lower()} = {um(start)} + n x {um(step)} um"])
    section("outline", table(["Item", "Value"], outline))
    section("memories", table(["Instance", "Macro", "Size (um)", "Lower left corner (um) and orientation",
                               "Layers in its LEF"], memory_rows))

    for group, buses in PIN_GROUPS:
        section(f"pins {group}", table(["Port", "Dir", "Edge", "Layer", "Pins", "Centres (um)", "Order", "Pitch (um)"],
                                       [rows[bus] for bus in buses if bus in rows], [22, 7, 7, 6, 5, 22, 18, 13]))
    section("lanes", table(["Lane", "Named cells", "Their centroid (um)", "ADC pins, edge and span (um)",
                            "ADC pins to the centroid (um)", "ADC pins to the nearest named cell (um)",
                            "DSP pins, edge and span (um)", "DSP pins to the centroid (um)",
                            "DSP pins to the nearest named cell (um)"], lanes))
    shapes = Counter((pin["layer"], pin["size"]) for pin in pins.values())
    section("pin shapes", table(["Layer", "Pins", "Shape, x by y (um)"],
                                [[layer, str(count), f"{um(size[0])} x {um(size[1])}"]
                                 for (layer, size), count in sorted(shapes.items())]))

    section("supply", table(["Net", "Layer", "Direction", "Stripes", "Width (um)", "Pitch (um)", "Centres (um)"],
                            supply_rows(supply)))

    layer_rows = []
    for layer in sorted(set(obstructions) | set(wires) | set(supply_wires), key=lambda name: (len(name), name)):
        if not re.fullmatch(r"M\d", layer):
            continue
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        layer_rows.append([layer, f"{wires.get(layer, 0.0):.0f}", f"{supply_wires.get(layer, 0.0):.0f}",
                           str(len(obstructions.get(layer, []))), f"{100 * area / (width * height):.1f}%"])
    section("layers", table(["Layer", "Signal wires (um)", "Supply wires (um)", "Obstruction shapes in the LEF",
                             "Share of the die under obstruction"], layer_rows))

    section("clocks", table(["Clock", "Corner", "Registers", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)",
                             "SRAM clock pins (ps)"], clocks))
    section("port inputs", table(["Inputs", "Clock", "Budget (ps)", "Corner", "Mean arrival L (ps)",
                                  "Stable at the pin by L + budget (ps)", "Setup slack (ps)",
                                  "May change from L (ps)", "Hold slack (ps)"], func_inputs))
    section("port outputs", table(["Outputs", "Clock", "Budget (ps)", "Corner", "Mean arrival L (ps)",
                                   "Due at the pin by period + L - budget (ps)", "Latest change (ps)",
                                   "Setup slack (ps)", "Earliest change (ps)", "Hold slack (ps)"], func_outputs))
    section("shift ports", table(["Scan port", "Clock", "Budget (ps)", "Corner", "Mean arrival L (ps)",
                                  "Stable by or due by (ps)", "Setup slack (ps)", "Hold slack (ps)"],
                                 [row[:6] + [row[6], row[8]] for row in shift_inputs] +
                                 [row[:6] + [row[7], row[9]] for row in shift_outputs]))
    worst = [[mode, corner, signed(sessions[(mode, corner)]["worst"][0]), signed(sessions[(mode, corner)]["worst"][1])]
             for mode in MODES for corner in CORNERS]
    section("worst slack", table(["Mode", "Corner", "Worst setup slack (ps)", "Worst hold slack (ps)"], worst))

    section("chains", table(["Chain", "In", "Out", "Clock", "Flops", "Polarity"], chains),
            f"\nThe chains hold {chained} of the netlist's {scan_flops} scan flops. The longest chain has {longest} flops, "
            f"so one load or unload takes {longest} shift cycles, {longest * SHIFT_PERIOD_NS / 1000:.2f} us at 100 MHz.\n\n")

    section("through places", table(["Stage", "Registers", "Placed within (um)", "Depth"], place_rows))
    section("through slack", table(["Corner", "In: latest arrival accepted (ps)", "In: setup slack", "In: hold slack",
                                    "Between stages: setup slack", "Between stages: hold slack",
                                    "Out: settled by (ps)", "Out: setup slack", "Out: hold slack"], through_slack))

    section("power", *power_lines, *(f"\n{note}\n" for note in power_notes), "\n")

    Path(args.out).write_text("\n".join(part.rstrip("\n") + "\n" for part in out))
    print(f"integration_figures: wrote {args.out} from {flow} at {state}")
    if differ:
        print(f"integration_figures: the build's stamps differ from the checkout for {', '.join(differ)}")
    for note in power_notes:
        print(f"integration_figures: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
