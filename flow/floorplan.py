#!/usr/bin/env python3
"""Floorplan arithmetic: outline from the synthesized area, macro places, pin places and fences.

Usage: floorplan.py [--die-percent P] NETLIST PLAN.tcl SUMMARY.json LEF..

Writes Tcl variables that flow/floorplan.tcl reads. Lengths are in um, from the die's lower left corner.
"""
import json
import math
import pathlib
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.2
SITE = 0.054
ROW = 0.27
MARGIN = 1.08
TAP_PITCH = 25.0
TAP_AREA = 0.108 * 0.27

# M4 carries the pins of the east and west edges, M5 those of the north and south edges
HORIZONTAL_PIN = ("M4", 0.012, 0.048)
VERTICAL_PIN = ("M5", 0.012, 0.048)
M4_PITCH = HORIZONTAL_PIN[2]

# the macros' M4 obstructions are wide metal, which needs 72 nm to the next macro
MACRO_SPACING = 0.072

HISTORY = (16.72, 42.0)
COEF = (16.72, 84.0)
PIN_CHANNEL = 5.94
THROUGH_BAND = 30.0
STAGE_DEPTH = 8.1
ESTIMATOR_DEPTH = 24.3
NORTH_SPARE = 3.0
NORTH_ROW = 4 * HISTORY[0] + 2 * PIN_CHANNEL + THROUGH_BAND + COEF[0] + NORTH_SPARE + 4 * SITE
KEEPOUT_DENSITY = 0.4
# the outline frozen with the specification's die-area goal: release 1.0's, which its netlist gave at UTILIZATION;
# later netlists keep it, so that the block's LEF does not change
FROZEN_DIE = (144.882, 173.88)
CHAINS = 16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist(path):
    text = pathlib.Path(path).read_text()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        low, high = 0, 0
        if width:
            high, low = (int(number) for number in width[1:-1].split(":"))
        for name in names.split(","):
            ports.append((name.strip(), direction, min(low, high), max(low, high), bool(width)))
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", text, re.M)
    masters = [name for name in masters if name not in ("module", "input", "output", "wire", "assign")]
    return ports, masters


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def compact_outline(percent):
    """The widest die on the site grid, height 1.2 times width rounded up to whole rows, within the share of the
    frozen outline's area."""
    area = percent / 100 * FROZEN_DIE[0] * FROZEN_DIE[1]
    width = down(math.sqrt(area / ASPECT), SITE)
    while width * up(ASPECT * width, ROW) > area:
        width = round(width - SITE, 4)
    return width, up(ASPECT * width, ROW)


def main():
    arguments = sys.argv[1:]
    percent = None
    if arguments[:1] == ["--die-percent"]:
        percent = float(arguments[1])
        arguments = arguments[2:]
    netlist_path, plan_path, summary_path = arguments[:3]
    sizes = lef_sizes(arguments[3:])
    ports, masters = netlist(netlist_path)

    # cell area with each flop as its scan twin
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master in masters:
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if twin != master:
            flops += 1
        width, height = sizes[twin]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height

    # outline at the planned utilization, taps included, height 1.2 times width
    tap_area = 0.0
    for _ in range(3):
        need = (cell_area + tap_area + macro_area) / UTILIZATION
        width = ((ASPECT + 1) * 2 * MARGIN + math.sqrt(((ASPECT + 1) * 2 * MARGIN) ** 2 - 4 * ASPECT * (4 * MARGIN ** 2 - need))) / (2 * ASPECT)
        # a small netlist is held to the width of the north row, at a lower utilization
        die_width = up(max(width, NORTH_ROW + 2 * MARGIN), SITE)
        die_height = up(ASPECT * die_width, ROW)
        rows = round((die_height - 2 * MARGIN) / ROW)
        tap_area = rows * (math.ceil((die_width - 2 * MARGIN) / TAP_PITCH) + 2) * TAP_AREA
    if percent is not None:
        die_width, die_height = compact_outline(percent)
        rows = round((die_height - 2 * MARGIN) / ROW)
        tap_area = rows * (math.ceil((die_width - 2 * MARGIN) / TAP_PITCH) + 2) * TAP_AREA
        print(f"floorplan.py: compact outline {die_width} x {die_height} um, {die_width * die_height:.1f} um2, "
              f"{percent}% of the frozen die or less")
    elif (die_width, die_height) != FROZEN_DIE:
        print(f"floorplan.py: the netlist gives a die of {die_width} x {die_height} um at {UTILIZATION:.0%}; "
              f"the frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um stands")
        die_width, die_height = FROZEN_DIE
        rows = round((die_height - 2 * MARGIN) / ROW)
        tap_area = rows * (math.ceil((die_width - 2 * MARGIN) / TAP_PITCH) + 2) * TAP_AREA
    core = (MARGIN, MARGIN, round(die_width - MARGIN, 4), round(die_height - MARGIN, 4))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # north row: two back-to-back history pairs (MY, R0) with pin channels, the through band, the coefficient SRAM.
    # The macros' M4 pins sit on the M4 tracks only when the macro's y is a multiple of the track pitch,
    # so each macro stands just below the core's top edge; off the tracks the router finds no way into them.
    top = core[3]
    history = []
    x = core[0]
    for pair in range(2):
        history.append((x, down(top - HISTORY[1], M4_PITCH), "MY"))
        x = up(x + HISTORY[0] + PIN_CHANNEL, SITE)
        history.append((x, down(top - HISTORY[1], M4_PITCH), "R0"))
        x = up(x + HISTORY[0] + MACRO_SPACING, SITE)
    history_east = x
    coef = (snap(core[2] - COEF[0], SITE), down(top - COEF[1], M4_PITCH), "R0")

    def through_band(core_east):
        spare = snap(core_east - COEF[0], SITE) - history_east - THROUGH_BAND
        if spare < NORTH_SPARE:
            sys.exit(f"floorplan.py: the north row does not fit in {die_width} um: {spare:.1f} um left beside the through band")
        return snap(history_east + spare / 3, SITE), snap(history_east + spare / 3 + THROUGH_BAND, SITE)

    band = through_band(core[2])

    # the south pins keep the frozen outline's order against the through band: their places on that outline are
    # mapped piece by piece onto this one's, core edges to core edges and band edges to band edges
    frozen_east = round(FROZEN_DIE[0] - MARGIN, 4)
    frozen_band = through_band(frozen_east)
    anchors = [(core[0], core[0]), (frozen_band[0], band[0]), (frozen_band[1], band[1]), (frozen_east, core[2])]

    def south(x):
        if (die_width, die_height) == FROZEN_DIE:
            return x
        for (x0, y0), (x1, y1) in zip(anchors, anchors[1:]):
            if x <= x1 or (x1, y1) == anchors[-1]:
                return y0 + (x - x0) * (y1 - y0) / (x1 - x0)

    # keep-outs at the SRAM pins, for hold buffers
    keepouts = []
    for pair in range(2):
        keepouts.append((round(history[2 * pair][0] + HISTORY[0], 4), history[0][1], history[2 * pair + 1][0], top))
    keepouts.append((round(coef[0] - PIN_CHANNEL / 2, 4), coef[1], coef[0], top))

    # through-bus stages fenced just inside their pins
    stage_one = (band[0], round(top - STAGE_DEPTH, 4), band[1], top)
    stage_two = (band[0], core[1], band[1], round(core[1] + STAGE_DEPTH, 4))

    # lanes 0 to 7 north to south below the estimator
    lane_top = round(top - HISTORY[1] - ESTIMATOR_DEPTH, 4)
    lane_height = (lane_top - core[1]) / 8
    lanes = [(round(lane_top - (k + 1) * lane_height, 4), round(lane_top - k * lane_height, 4)) for k in range(8)]

    bits = {}
    for name, direction, low, high, bus in ports:
        bits[name] = [f"{name}[{index}]" if bus else name for index in range(low, high + 1)]

    def spread(names, low, high):
        step = (high - low) / len(names)
        return [(name, low + (index + 0.5) * step) for index, name in enumerate(names)]

    places = []
    used = set()

    def put(edge, name, along):
        layer, offset, pitch = HORIZONTAL_PIN if edge in ("west", "east") else VERTICAL_PIN
        along = track(along, offset, pitch)
        while (edge, along) in used:
            along = round(along + pitch, 4)
        used.add((edge, along))
        x, y = {"west": (0, along), "east": (die_width, along), "south": (along, 0), "north": (along, die_height)}[edge]
        places.append((name, layer, x, y, edge))

    # west: ADC samples and trims by lane, reference and valid above lane 0, clock and reset between lanes 3 and 4
    reference = bits["adc_ref_i"] + bits["adc_valid_i"] + bits["adc_ref_sel_o"]
    for name, y in spread(list(reversed(reference)), lane_top + 1, history[0][1] - 1):
        put("west", name, y)
    for k, (low, high) in enumerate(lanes):
        lane = bits["adc_sample_i"][12 * k:12 * k + 12] + bits["adc_trim_o"][6 * k:6 * k + 6]
        for name, y in spread(list(reversed(lane)), low + 0.4, high - 0.4):
            put("west", name, y)
    put("west", "clk", lanes[3][0])
    put("west", "rst_n", lanes[3][0] - 0.24)

    # east: config stream below the coefficient SRAM, then the corrected samples by lane
    config = ["cfg_clk", "cfg_rst_n"] + [name for name in sorted(bits) if name.startswith("cfg_") and name not in ("cfg_clk", "cfg_rst_n")]
    config = [bit for name in config for bit in bits[name]]
    config_low = coef[1] - 2 - 0.24 * len(config)
    for name, y in spread(list(reversed(config)), config_low, coef[1] - 2):
        put("east", name, y)
    dsp_high = config_low - 1
    put("east", "dsp_valid_o", dsp_high)
    east_lane = (dsp_high - 1 - core[1]) / 8
    for k in range(8):
        high = dsp_high - 1 - k * east_lane
        for name, y in spread(list(reversed(bits["dsp_sample_o"][14 * k:14 * k + 14])), high - east_lane + 0.2, high - 0.2):
            put("east", name, y)

    # north and south: the through bus in the band, in the same order, so each bit runs straight
    through_in = bits["dac_in_data_i"] + bits["dac_in_valid_i"]
    through_out = bits["dac_out_data_o"] + bits["dac_out_valid_o"]
    span = 2 * VERTICAL_PIN[2] * len(through_in)
    start = (band[0] + band[1] - span) / 2
    for index, (into, out) in enumerate(zip(through_in, through_out)):
        x = start + (index + 0.5) * 2 * VERTICAL_PIN[2]
        put("north", into, x)
        put("south", out, x)

    # south: a pair of scan pins for each chain, chains 0 to 14 west to east, 15 by the config logic
    for chain in range(CHAINS - 1):
        x = core[0] + (chain + 0.5) * (frozen_east - core[0]) / (CHAINS - 1)
        if frozen_band[0] - 1 < x < frozen_band[1] + 1:
            x = frozen_band[0] - 1.5 if x < (frozen_band[0] + frozen_band[1]) / 2 else frozen_band[1] + 1.5
        put("south", bits["scan_in"][chain], south(x - 0.3))
        put("south", bits["scan_out"][chain], south(x + 0.3))
    put("south", bits["scan_in"][CHAINS - 1], south(frozen_east - 3))
    put("south", bits["scan_out"][CHAINS - 1], south(frozen_east - 2.4))
    put("south", "scan_en", south((core[0] + frozen_band[0]) / 2))
    put("south", "test_mode", south((core[0] + frozen_band[0]) / 2 + 0.6))

    placed = {place[0] for place in places}
    missing = [bit for names in bits.values() for bit in names if bit not in placed]
    if missing:
        sys.exit(f"floorplan.py: no place for {', '.join(missing[:8])}")

    def box(values):
        return "{" + " ".join(f"{value:.4f}" for value in values) + "}"

    lines = [
        f"set die_area {box((0, 0, die_width, die_height))}",
        f"set core_area {box(core)}",
        "set history_places {" + " ".join(f"{{{x:.4f} {y:.4f} {orient}}}" for x, y, orient in history) + "}",
        f"set coef_place {{{coef[0]:.4f} {coef[1]:.4f} {coef[2]}}}",
        f"set stage_one_fence {box(stage_one)}",
        f"set stage_two_fence {box(stage_two)}",
        "set keepouts {" + " ".join(box(keepout) for keepout in keepouts) + "}",
        "set pin_places {",
    ]
    lines += [f"  {{{name} {layer} {x:.4f} {y:.4f}}}" for name, layer, x, y, edge in places]
    lines.append("}")
    pathlib.Path(plan_path).write_text("\n".join(lines) + "\n")

    summary = {
        "die_um": [die_width, die_height],
        "outline": "frozen" if percent is None else "compact",
        "die_percent": percent,
        "core_um": list(core),
        "cell_area_um2": round(cell_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(core_area, 1),
        "utilization": round((cell_area + tap_area + macro_area) / core_area, 4),
        "cells": len(masters),
        "scan_flops": flops,
        "through_band_um": list(band),
        "history_places": history,
        "coef_place": coef,
        "stage_one_fence": stage_one,
        "stage_two_fence": stage_two,
        "keepouts": keepouts,
        "keepout_density": KEEPOUT_DENSITY,
        "lanes": lanes,
        "pins": {name: edge for name, layer, x, y, edge in places},
    }
    pathlib.Path(summary_path).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
