#!/usr/bin/env python3
"""Draw the placed cells of a DEF coloured by the unit that each belongs to.

Usage: unit_picture.py FINAL.def OUT.png [--width PIXELS]
"""
import argparse
import collections
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef"]

# legend order, colour and label
UNITS = [
    ("input", "#e8a33d", "input stage"),
    ("lane_even", "#3b7dd8", "lanes 0, 2, 4, 6"),
    ("lane_odd", "#8fb8ec", "lanes 1, 3, 5, 7"),
    ("estimator", "#3fa34d", "estimator"),
    ("config", "#c2467a", "configuration"),
    ("through", "#7d4fc4", "through-bus stages"),
    ("sram", "#5a5a5a", "SRAM macros"),
    ("top", "#d8c53b", "clock tree and top level"),
    ("spare", "#000000", "spare cells"),
    ("other", "#e04a3a", "not assigned"),
]

NAMED = [
    (re.compile(r"^g_lane\[(\d+)\]\."), None),
    (re.compile(r"^u_input\."), "input"),
    (re.compile(r"^u_(correlator|history|lms|loader)\."), "estimator"),
    (re.compile(r"^u_(cfg_stream|cfg_cdc|regs)\."), "config"),
    (re.compile(r"^u_through\."), "through"),
    (re.compile(r"^spare_g\d+_"), "spare"),
    (re.compile(r"^(clkbuf_|u_\w+_gate\b|u_core_reset\.|u_config_reset\.|estimator_hold|odd_flight|flight|odd_applied|applied)"), "top"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_lefs():
    masters = {}
    for name in LEFS:
        macro = pin = None
        for line in (PLATFORM / name).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = {"size": None, "outputs": set()}
            elif words[:1] == ["SIZE"] and macro and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                masters[macro]["outputs"].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        sys.exit(f"unit_picture.py: no {name} section")
    return text[start.end():text.index(f"\nEND {name}", start.end())]


def read_def(path, masters):
    text = pathlib.Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    cells = {}
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", section(text, "COMPONENTS")):
        name, master, x, y, orient = found.groups()
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            sys.exit(f"unit_picture.py: {name} is a {master}, which no LEF holds")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = {"master": master, "box": (int(x) / unit, int(y) / unit, width, height)}
    drivers = {}
    sinks = collections.defaultdict(list)
    for statement in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        connections = re.split(r"\n\s*\+", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            instance = instance.replace("\\", "")
            if instance == "PIN" or instance not in cells:
                continue
            if pin in masters[cells[instance]["master"]]["outputs"]:
                drivers[found[1]] = instance
            else:
                sinks[found[1]].append(instance)
    return die, cells, drivers, sinks


def named_unit(name, master):
    if master.startswith("fakeram"):
        return "sram"
    for pattern, unit in NAMED:
        found = pattern.match(name)
        if found:
            if unit is None:
                return "lane_even" if int(found[1]) % 2 == 0 else "lane_odd"
            return unit
    return None


def vote(labels):
    counts = collections.Counter(label for label in labels if label)
    if not counts:
        return None
    order = [unit for unit, _, _ in UNITS]
    return min(counts, key=lambda label: (-counts[label], order.index(label)))


# cells without a unit in their name take the unit of the cells they feed, and failing that of those that feed them;
# the macros lend theirs to none, because the wrapper logic around them belongs to the estimator
def assign(cells, drivers, sinks):
    units = {name: named_unit(name, cell["master"]) for name, cell in cells.items()}
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net, driver in drivers.items():
        for sink in sinks.get(net, []):
            fanout[driver].append(sink)
            fanin[sink].append(driver)
    for neighbours in (fanout, fanin):
        while True:
            found = {}
            for name in cells:
                if units[name] is None:
                    label = vote(units[other] for other in neighbours[name] if units[other] != "sram")
                    if label:
                        found[name] = label
            if not found:
                break
            units.update(found)
    return {name: unit or "other" for name, unit in units.items()}


LEGEND_WIDTH = 95


def label(string, at, halign):
    text = db.Text(string, db.Trans(at))
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    return text


def draw(die, cells, units, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))

    for name, cell in cells.items():
        x, y, w, h = cell["box"]
        top.shapes(layers[units[name]]).insert(box(x, y, x + w, y + h))
    top.shapes(outline).insert(db.Path([db.Point(0, 0), db.Point(0, round(die[3] / layout.dbu)),
                                        db.Point(round(die[2] / layout.dbu), round(die[3] / layout.dbu)),
                                        db.Point(round(die[2] / layout.dbu), 0), db.Point(0, 0)],
                                       round(0.4 / layout.dbu)))

    # each lane's number at the median of its cells
    for lane in range(8):
        prefix = f"g_lane[{lane}]."
        centres = [(x + w / 2, y + h / 2) for name, (x, y, w, h) in ((name, cell["box"]) for name, cell in cells.items())
                   if name.startswith(prefix)]
        if centres:
            xs = sorted(centre[0] for centre in centres)
            ys = sorted(centre[1] for centre in centres)
            at = db.Point(round(xs[len(xs) // 2] / layout.dbu), round(ys[len(ys) // 2] / layout.dbu))
            top.shapes(text).insert(label(f"lane {lane}", at, db.HAlign.HAlignCenter))

    # legend to the right of the die
    counts = collections.Counter(units.values())
    left = die[2] + 6
    row = die[3] - 6
    for unit, _, name in UNITS:
        if unit == "other" and not counts[unit]:
            continue
        top.shapes(layers[unit]).insert(box(left, row, left + 4, row + 4))
        at = db.Point(round((left + 6) / layout.dbu), round((row + 2) / layout.dbu))
        top.shapes(text).insert(label(f"{name}: {counts[unit]:,}", at, db.HAlign.HAlignLeft))
        row -= 7
    right = die[2] + LEGEND_WIDTH

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-color", "#000000"), ("default-font-size", "1")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[unit], colour) for unit, colour, _ in UNITS] + [(outline, "#000000"), (text, "#000000")]
    for layer, colour in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(-3, -3, right, die[3] + 3)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(str(out), width, height, 0, 2, 0, target, False)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Placed cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    masters = read_lefs()
    die, cells, drivers, sinks = read_def(args.def_file, masters)
    units = assign(cells, drivers, sinks)
    counts = draw(die, cells, units, args.out, args.width)
    for unit, _, name in UNITS:
        print(f"{name:50} {counts[unit]:7,}")
    print(f"{'all cells and macros':50} {len(cells):7,}")
    if counts["other"]:
        print(f"unit_picture.py: {counts['other']} cells reach no named cell")


if __name__ == "__main__":
    main()
