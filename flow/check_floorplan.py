#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py [--spares GROUPS CELLS] [--frozen-plan PLAN.tcl] FLOW_FOLDER
       check_floorplan.py [--spares GROUPS CELLS] [--frozen-plan PLAN.tcl] --expect-failure FAULTS.json FLOW_FOLDER

The second form plants each fault of the file in the parsed design and passes only if every one is caught.
A compact layout's pins are held to the edges and order of the frozen outline's plan, which --frozen-plan gives.
"""
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEF = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram_256x128.lef"]

ASPECT = 1.2
UTILIZATION = (0.50, 0.60)
FROZEN_DIE = (144.882, 173.88)
# release 3.0's compact outline: the specification's die-area goal, and the band that its placed design and its
# floorplan's fill are held to
COMPACT_DIE_AREA = 21413.3
COMPACT_UTILIZATION = (0.60, 0.72)
COMPACT_FILL = 0.625
KEEPOUT_DENSITY = 0.40
CHAINS = 16
SCAN_ENABLE_FANOUT = 128
TOP_SIGNAL_LAYER = 7

# pin edges from the port table of the plan
EDGES = [
    ("adc_", "west"), ("clk", "west"), ("rst_n", "west"),
    ("dsp_", "east"), ("cfg_", "east"),
    ("dac_in_", "north"), ("dac_out_", "south"),
    ("scan_", "south"), ("test_mode", "south"),
]
SIDES = ("west", "east", "south", "north")


def lef_masters():
    masters = {}
    for name in LEFS:
        macro = pin = None
        for line in (LEF / name).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = {"size": None, "outputs": set()}
            elif words[:1] == ["SIZE"] and macro:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                masters[macro]["outputs"].add(pin)
    return masters


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def parse_def(path):
    text = pathlib.Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(number) / unit for number in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"unit": unit, "die": die, "components": {}, "pins": {}, "nets": {}, "groups": {}, "regions": {}, "blockages": []}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "x": int(x) / unit, "y": int(y) / unit, "orient": orient}
    for statement in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+).*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if found and "USE SIGNAL" in statement:
            name, net, layer, x, y = found.groups()
            design["pins"][name] = {"net": net, "layer": layer, "x": int(x) / unit, "y": int(y) / unit}
    for statement in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*- (\S+)", statement)
        if found:
            design["nets"][found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement)
    regions = re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS"))
    for name, *box in regions:
        design["regions"][name] = [int(value) / unit for value in box]
    for statement in section(text, "GROUPS").split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            design["groups"][words[1]] = [word for word in words[2:] if word not in ("+", "REGION") and word != words[-1]]
    if "\nBLOCKAGES " in text:
        soft = re.findall(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))
        design["blockages"] = [[int(value) / unit for value in box] for box in soft]
    design["supply_layers"] = sorted(set(re.findall(r"\+ LAYER (M\d)", section(text, "SPECIALNETS"))) |
                                     set(re.findall(r"ROUTED (M\d)", section(text, "SPECIALNETS"))) |
                                     set(re.findall(r"NEW (M\d)", section(text, "SPECIALNETS"))))
    design["supply_pin_layers"] = sorted(set(re.findall(r"USE (?:POWER|GROUND)\s+\+ PORT\s+\+ LAYER (M\d)", section(text, "PINS"))))
    return design


def unescape(name):
    return name.replace("\\", "")


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    if x <= x0 + 0.1:
        return "west"
    if x >= x1 - 0.1:
        return "east"
    if y <= y0 + 0.1:
        return "south"
    if y >= y1 - 0.1:
        return "north"
    return None


def edge_order(places, die):
    """Pin names on each edge, west to east along the north and south edges and south to north along the others."""
    order = {side: [] for side in SIDES}
    for name, (x, y) in sorted(places.items(), key=lambda item: (item[1][1], item[1][0])):
        edge = edge_of(x, y, die)
        if edge in ("west", "east"):
            order[edge].append(name)
    for name, (x, y) in sorted(places.items(), key=lambda item: (item[1][0], item[1][1])):
        edge = edge_of(x, y, die)
        if edge in ("south", "north"):
            order[edge].append(name)
    return order


def frozen_order(path):
    text = pathlib.Path(path).read_text()
    die = [float(value) for value in re.search(r"^set die_area \{(.*?)\}", text, re.M).group(1).split()]
    places = {name: (float(x), float(y)) for name, x, y in re.findall(r"^\s+\{(\S+) M\d (\S+) (\S+)\}$", text, re.M)}
    if not places:
        sys.exit(f"check_floorplan: {path} places no pin")
    return edge_order(places, die)


class Checker:
    def __init__(self, design, plan, masters, spares=None, frozen=None):
        self.design = design
        self.plan = plan
        self.masters = masters
        self.spares_wanted = spares
        self.frozen = frozen
        self.compared = None
        self.failures = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failures.append(text)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # outline and utilization
    def outline(self):
        x0, y0, x1, y1 = self.design["die"]
        aspect = (y1 - y0) / (x1 - x0)
        self.expect(abs(aspect - ASPECT) < 0.01, f"outline: height over width is {aspect:.3f}, not {ASPECT}")
        core = self.plan["core_um"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = sum(self.masters[component["master"]]["size"][0] * self.masters[component["master"]]["size"][1]
                   for component in self.design["components"].values())
        utilization = area / core_area
        band = COMPACT_UTILIZATION if self.plan.get("outline") == "compact" else UTILIZATION
        self.expect(band[0] <= utilization <= band[1],
                    f"utilization: {utilization:.3f} of the core, outside {band[0]} to {band[1]}")
        if self.plan.get("outline") == "compact":
            die_area = (x1 - x0) * (y1 - y0)
            self.expect(die_area <= COMPACT_DIE_AREA, f"outline: the compact die is {die_area:.1f} um2, over {COMPACT_DIE_AREA}")
            self.expect([round(x1 - x0, 3), round(y1 - y0, 3)] == [round(value, 3) for value in self.plan["die_um"]],
                        f"outline: the die is {x1 - x0:.3f} x {y1 - y0:.3f} um, not the plan's {self.plan['die_um']}")
            self.expect(abs(self.plan["utilization"] - COMPACT_FILL) <= 0.01,
                        f"utilization: the netlist fills {self.plan['utilization']} of the compact core, not {COMPACT_FILL} within 0.01")
            return utilization
        # a computed outline is sized for 53% to within the sites' and rows' rounding. The outline has been frozen
        # since release 1.0 (flow/floorplan.py), so a later netlist's fill of that core is held to the band of
        # make utilization, 53% within one point, and the die to the frozen one.
        if tuple(self.plan["die_um"]) == FROZEN_DIE:
            self.expect(abs(self.plan["utilization"] - 0.53) <= 0.01,
                        f"utilization: the netlist fills {self.plan['utilization']} of the frozen core, not 0.53 within 0.01")
        else:
            self.expect(abs(self.plan["utilization"] - 0.53) < 0.005,
                        f"utilization: the outline was sized for {self.plan['utilization']}, not 0.53")
        self.expect(tuple(self.plan["die_um"]) == FROZEN_DIE,
                    f"outline: {self.plan['die_um'][0]} x {self.plan['die_um'][1]} um, not the frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]}")
        return utilization

    # macros: history pairs MY then R0 along the north edge, coefficient SRAM in the north-east corner in R0
    def macros(self):
        core = self.plan["core_um"]
        history = sorted((name for name, component in self.design["components"].items() if component["master"] == "fakeram_256x64"),
                         key=lambda name: self.design["components"][name]["x"])
        coef = [name for name, component in self.design["components"].items() if component["master"] == "fakeram_256x128"]
        self.expect(len(history) == 4 and len(coef) == 1, f"macros: {len(history)} history and {len(coef)} coefficient SRAMs")
        if len(history) != 4 or len(coef) != 1:
            return
        for index, name in enumerate(history):
            orient = self.design["components"][name]["orient"]
            want = "FN" if index % 2 == 0 else "N"
            self.expect(orient == want, f"macros: {unescape(name)} is {orient}, not {want} (MY then R0 in each pair)")
            box = self.box(name)
            self.expect(abs(box[3] - core[3]) < 0.05, f"macros: {unescape(name)} does not stand on the north edge")
        for pair in range(2):
            channel = self.box(history[2 * pair + 1])[0] - self.box(history[2 * pair])[2]
            self.expect(channel >= 5.4, f"macros: pin channel of pair {pair} is {channel:.2f} um")
        self.expect(self.box(history[2])[0] - self.box(history[1])[2] < 0.1, "macros: the two pairs do not stand back to back")
        box = self.box(coef[0])
        self.expect(self.design["components"][coef[0]]["orient"] == "N", "macros: the coefficient SRAM is not in R0 (pins west)")
        self.expect(abs(box[2] - core[2]) < 0.1 and abs(box[3] - core[3]) < 0.05, "macros: the coefficient SRAM is not in the north-east corner")
        x0, y0, x1, y1 = self.design["die"]
        for name in history + coef:
            box = self.box(name)
            inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
            self.expect(inside, f"macros: {unescape(name)} leaves the core")
            x = self.design["components"][name]["x"] * 1000
            y = self.design["components"][name]["y"] * 1000
            self.expect(abs(x - round(x)) < 1e-6 and abs(y - round(y)) < 1e-6, f"macros: {unescape(name)} is off the manufacturing grid")

    # keep-outs at the SRAM pins
    def keepouts(self):
        self.expect(len(self.design["blockages"]) == len(self.plan["keepouts"]), "keep-outs: the soft blockages are missing")
        for keepout in self.plan["keepouts"]:
            x0, y0, x1, y1 = keepout
            used = 0.0
            for component in self.design["components"].values():
                width, height = self.masters[component["master"]]["size"]
                if component["master"].startswith("fakeram"):
                    continue
                if x0 <= component["x"] < x1 and y0 <= component["y"] < y1:
                    used += width * height
            density = used / ((x1 - x0) * (y1 - y0))
            self.expect(density <= KEEPOUT_DENSITY, f"keep-outs: {density:.2f} of the channel at x {x0:.1f} is filled")

    # pins by edge, the through bus in its band, east pins below the coefficient SRAM
    def pins(self):
        band = self.plan["through_band_um"]
        coef_bottom = self.plan["coef_place"][1]
        for name, pin in self.design["pins"].items():
            edge = edge_of(pin["x"], pin["y"], self.design["die"])
            want = next((side for prefix, side in EDGES if unescape(name).startswith(prefix)), None)
            self.expect(want == edge, f"pins: {unescape(name)} is on the {edge} edge, not the {want}")
            layer = "M4" if edge in ("west", "east") else "M5"
            self.expect(pin["layer"] == layer, f"pins: {unescape(name)} is on {pin['layer']}, not {layer}")
            if unescape(name).startswith("dac_"):
                self.expect(band[0] <= pin["x"] <= band[1], f"pins: {unescape(name)} lies outside the through band")
            if edge == "east":
                self.expect(pin["y"] < coef_bottom, f"pins: {unescape(name)} lies beside the coefficient SRAM")
        # each through-bus input stands straight across from its output
        for name, pin in self.design["pins"].items():
            found = name.startswith("dac_in_")
            if found:
                partner = self.design["pins"].get(name.replace("dac_in_", "dac_out_").replace("_i", "_o", 1))
                self.expect(partner is not None and abs(partner["x"] - pin["x"]) < 0.001,
                            f"pins: {unescape(name)} does not stand across from its output")

    # the compact layout's pins on release 2.0's edges, in its order along each
    def pin_order(self):
        if self.plan.get("outline") != "compact":
            return
        self.expect(self.frozen is not None, "pin order: no plan of the frozen outline to compare with (--frozen-plan)")
        if self.frozen is None:
            return
        places = {unescape(name): (pin["x"], pin["y"]) for name, pin in self.design["pins"].items()}
        ours = edge_order(places, self.design["die"])
        self.compared = {}
        for side in SIDES:
            have, want = ours[side], self.frozen[side]
            missing = set(want) - set(have)
            extra = set(have) - set(want)
            self.expect(not missing, f"pin order: {len(missing)} of the frozen plan's {side} pins are off the {side} edge, "
                        f"such as {min(missing, default='')}")
            self.expect(not extra, f"pin order: {len(extra)} pins on the {side} edge are on another edge in the frozen plan, "
                        f"such as {min(extra, default='')}")

            # a change of order at each pin that follows another pin than in the plan
            have = [name for name in have if name not in extra]
            want = [name for name in want if name not in missing]
            ours_before = dict(zip(have, ["the corner"] + have))
            plan_before = dict(zip(want, ["the corner"] + want))
            changed = [name for name in have if ours_before[name] != plan_before[name]]
            first = changed[0] if changed else None
            self.expect(not changed, f"pin order: {len(changed)} of the {side} edge's {len(want)} pins follow another pin than in "
                        f"the frozen plan, such as {first} after {ours_before.get(first)}, which the plan puts after {plan_before.get(first)}")
            self.compared[side] = len(want)

    # through-bus stages inside their fences
    def fences(self):
        for name, box in (("through_stage_one", self.plan["stage_one_fence"]), ("through_stage_two", self.plan["stage_two_fence"])):
            self.expect(self.design["regions"].get(name) == [round(value, 3) for value in box] or
                        all(abs(a - b) < 0.01 for a, b in zip(self.design["regions"].get(name, [0] * 4), box)),
                        f"fences: region {name} is missing or differs from the plan")
            members = self.design["groups"].get(name, [])
            flops = [member for member in members if self.design["components"].get(member, {}).get("master", "").startswith("SDF")]
            self.expect(len(flops) >= 257, f"fences: {name} holds {len(flops)} registers, not the 257 of a stage")
            for member in members:
                component = self.design["components"][member]
                inside = box[0] - 0.01 <= component["x"] and component["x"] <= box[2] and box[1] - 0.01 <= component["y"] < box[3]
                self.expect(inside, f"fences: {unescape(member)} lies outside {name}")

    def connectivity(self):
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        self.pins_of = {}
        for net, pins in self.design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                self.pins_of.setdefault(inst, []).append((inst, pin))
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("net") == net and pin not in ("clk", "cfg_clk"):
                        self.sinks.setdefault(net, []).append((inst, pin))
                    continue
                master = self.design["components"].get(inst, {}).get("master")
                if master and pin in self.masters[master]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"].get(inst, {}).get("master", "")

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in self.design["pins"] and net in ("clk", "cfg_clk"):
                return net
            driver = self.driver.get(net)
            if driver is None:
                return None
            net = self.net_of.get((driver[0], "CLK")) or self.net_of.get((driver[0], "A"))
        return None

    def follow(self, net):
        """The data pins that a net reaches through buffers and inverters."""
        reached = []
        queue = [net]
        for _ in range(8):
            onward = []
            for current in queue:
                for inst, pin in self.sinks.get(current, []):
                    if re.match(r"(BUF|INV|HB)", self.master(inst)):
                        onward.append(self.net_of.get((inst, "Y")))
                    else:
                        reached.append((inst, pin))
            queue = [net for net in onward if net]
            if not queue:
                break
        return reached

    # scan: 16 chains from scan_in[i] to scan_out[i], one clock each, every scan flop on one chain
    def chains(self):
        self.connectivity()
        scan_flops = {name for name, component in self.design["components"].items() if component["master"].startswith("SDF")}
        # the reset synchronizers stay plain flops, outside the chains, and so do the spare flops, which take no clock
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"(DFF|DHL|DLL)", component["master"])
                 and not re.match(r"u_co(re|nfig)_reset\.|spare_g\d+_flop_\d+$", unescape(name))]
        self.expect(not plain, f"scan: {len(plain)} flops have no scan twin, such as {unescape(plain[0]) if plain else ''}")
        domains = {name: self.clock_port(name) for name in scan_flops}
        seen = set()
        lengths = []
        for chain in range(CHAINS):
            port_in = f"scan_in[{chain}]"
            port_out = f"scan_out[{chain}]"
            net = self.design["pins"].get(port_in, {}).get("net")
            order = []
            ended = False
            for _ in range(len(scan_flops) + 1):
                if net is None:
                    break
                nexts = [inst for inst, pin in self.follow(net) if pin == "SI"]
                outputs = [inst for inst, pin in self.follow(net) if inst == "PIN" and pin == port_out]
                if outputs:
                    ended = True
                    break
                if len(nexts) != 1:
                    break
                order.append(nexts[0])
                net = self.net_of.get((nexts[0], "QN"))
            self.expect(ended, f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            want = "cfg_clk" if chain == CHAINS - 1 else "clk"
            other = [inst for inst in order if domains.get(inst) != want]
            self.expect(not other, f"scan: chain {chain} holds {len(other)} flops off {want}")
            repeated = seen.intersection(order)
            self.expect(not repeated, f"scan: chain {chain} shares flops with another chain")
            seen.update(order)
            lengths.append(len(order))
            if order:
                self.expect(not self.first_stage(order[-1], domains), f"scan: chain {chain} ends on a synchronizer's first stage")
        self.expect(seen == scan_flops, f"scan: {len(scan_flops - seen)} scan flops are on no chain")
        core = lengths[:CHAINS - 1]
        if core and min(core) > 0:
            self.expect(max(core) - min(core) <= 0.02 * max(core) + 2, f"scan: core chains run from {min(core)} to {max(core)} flops")
        self.scan_enable_tree(scan_flops)
        return lengths

    # scan_en reaches every scan flop through a tree of buffers, none of whose nets has a large fanout
    def scan_enable_tree(self, scan_flops):
        nets = [self.design["pins"].get("scan_en", {}).get("net")]
        reached = set()
        widest = 0
        for _ in range(16):
            onward = []
            for net in nets:
                sinks = self.sinks.get(net, [])
                widest = max(widest, len(sinks))
                for inst, pin in sinks:
                    if re.match(r"(BUF|INV|HB)", self.master(inst)):
                        onward.append(self.net_of.get((inst, "Y")))
                    elif pin == "SE":
                        reached.add(inst)
            nets = [net for net in onward if net]
            if not nets:
                break
        self.expect(scan_flops <= reached, f"scan: scan_en reaches {len(scan_flops & reached)} of {len(scan_flops)} scan flops through buffers")
        self.expect(widest <= SCAN_ENABLE_FANOUT, f"scan: a net of the scan_en tree drives {widest} pins")

    def flops_before(self, net, domains):
        found = set()
        nets = [net]
        for _ in range(3):
            onward = []
            for current in nets:
                driver = self.driver.get(current)
                if not driver:
                    continue
                if driver[0] in domains:
                    found.add(driver[0])
                    continue
                onward += [self.net_of.get((driver[0], pin)) for pin in self.inputs(driver[0])]
            nets = [current for current in onward if current]
        return found

    def inputs(self, inst):
        master = self.master(inst)
        return [pin for (name, pin) in self.pins_of.get(inst, []) if pin not in self.masters[master]["outputs"]]

    def first_stage(self, inst, domains):
        """A flop that takes one register of the other domain and nothing of its own, and feeds one flop that takes it alone."""
        sources = self.flops_before(self.net_of.get((inst, "D")), domains)
        if len(sources) != 1 or domains.get(next(iter(sources))) == domains.get(inst):
            return False
        after = [sink for sink, pin in self.follow(self.net_of.get((inst, "QN"))) if pin == "D"]
        return len(after) == 1 and self.flops_before(self.net_of.get((after[0], "D")), domains) == {inst}

    # the flow's own settings: signal layers, supply layers and pins
    def settings(self):
        common = (ROOT / "flow/common.tcl").read_text()
        layers = re.search(r"set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", common)
        self.expect(layers is not None, "layers: flow/common.tcl sets no signal and clock layers")
        if layers:
            self.expect(int(layers.group(2)) <= TOP_SIGNAL_LAYER and int(layers.group(4)) <= TOP_SIGNAL_LAYER,
                        f"layers: signals reach M{layers.group(2)}, clocks M{layers.group(4)}, above M{TOP_SIGNAL_LAYER}")
        for layer in ("M1", "M2", "M5", "M6", "M8", "M9"):
            self.expect(layer in self.design["supply_layers"], f"grid: no supply shapes on {layer}")
        self.expect(self.design["supply_pin_layers"] == ["M9"], f"grid: supply pins on {self.design['supply_pin_layers']}, not M9")

    # spare-cell groups from release 1.2 on: at least the plan's groups and cells
    def spares(self):
        if self.spares_wanted is None:
            return
        cells = [name for name in self.design["components"] if re.match(r"spare_g\d+_", unescape(name))]
        groups = {re.match(r"(spare_g\d+)_", unescape(name)).group(1) for name in cells}
        self.expect(len(groups) >= self.spares_wanted[0] and len(cells) >= self.spares_wanted[1],
                    f"spares: {len(groups)} groups of {len(cells)} cells, under {self.spares_wanted[0]} groups of {self.spares_wanted[1]}")

    # every switching port has a buffer at its pin
    def buffers(self):
        for name, pin in self.design["pins"].items():
            if name in ("clk", "cfg_clk"):
                continue
            net = pin["net"]
            cells = [inst for inst, _ in self.design["nets"].get(net, []) if inst != "PIN"]
            buffered = len(cells) == 1 and re.match(r"BUF", self.master(cells[0]))
            self.expect(buffered, f"ports: {unescape(name)} has no buffer of its own")


def plant(design, plan, fault, spares=None):
    if "orient" in fault:
        for component in design["components"].values():
            if component["master"] == fault["master"]:
                component["orient"] = fault["orient"]
    if "pin" in fault:
        pin = design["pins"][fault["pin"]]
        x0, y0, x1, y1 = design["die"]
        pin["x"], pin["y"] = {"west": (x0, pin["y"]), "east": (x1, pin["y"]), "south": (pin["x"], y0), "north": (pin["x"], y1)}[fault["edge"]]
    if "cut" in fault:
        design["nets"][design["pins"][fault["cut"]]["net"]] = []
    if "layers" in fault:
        design["supply_layers"] = [layer for layer in design["supply_layers"] if layer not in fault["layers"]]
    if "plan" in fault:
        plan.update(fault["plan"])
    if "die" in fault:
        design["die"] = fault["die"]
    if "move" in fault:
        design["pins"][fault["move"]]["x"] += fault["by"]
    if "swap" in fault:
        first, second = (design["pins"][name] for name in fault["swap"])
        first["x"], first["y"], second["x"], second["y"] = second["x"], second["y"], first["x"], first["y"]
    # spare groups removed down to the given number under the plan's, whatever the layout places
    if "spare_groups_short" in fault:
        groups = sorted({re.match(r"(spare_g\d+)_", unescape(name)).group(1) for name in design["components"]
                         if re.match(r"spare_g\d+_", unescape(name))})
        for group in groups[spares[0] - fault["spare_groups_short"]:]:
            for name in [name for name in design["components"] if unescape(name).startswith(group + "_")]:
                del design["components"][name]


def judge(design, plan, masters, spares=None, frozen=None):
    checker = Checker(design, plan, masters, spares, frozen)
    utilization = checker.outline()
    checker.macros()
    checker.keepouts()
    checker.pins()
    checker.pin_order()
    checker.fences()
    lengths = checker.chains()
    checker.settings()
    checker.buffers()
    checker.spares()
    return checker, utilization, lengths


def main():
    arguments = sys.argv[1:]
    faults = None
    spares = None
    if arguments[0] == "--spares":
        spares = (int(arguments[1]), int(arguments[2]))
        arguments = arguments[3:]
    frozen = None
    if arguments[0] == "--frozen-plan":
        frozen = frozen_order(arguments[1])
        arguments = arguments[2:]
    if arguments[0] == "--expect-failure":
        faults = json.loads(pathlib.Path(arguments[1]).read_text())
        arguments = arguments[2:]
    flow = pathlib.Path(arguments[0])
    plan = json.loads((flow / "floorplan.json").read_text())
    masters = lef_masters()
    if faults is None:
        design = parse_def(flow / "placed.def")
        checker, utilization, lengths = judge(design, plan, masters, spares, frozen)
        shown = {}
        for failure in checker.failures:
            kind = failure.split(":")[0]
            shown[kind] = shown.get(kind, 0) + 1
            if shown[kind] <= 5:
                print(f"FAIL {failure}")
            elif shown[kind] == 6:
                print(f"FAIL {kind}: and more")
        print(f"utilization {utilization:.3f}, chains {lengths}")
        if checker.compared:
            print("pin order against the frozen plan: " + ", ".join(f"{side} {count}" for side, count in checker.compared.items()) + " pins")
        print(f"check_floorplan: {checker.passed} passed, {len(checker.failures)} failed")
        sys.exit(1 if checker.failures else 0)
    missed = 0
    skipped = 0
    for fault in faults:
        if "swap" in fault and plan.get("outline") != "compact":
            print(f"skipped {fault['name']}: only the compact layout's pin order is compared")
            skipped += 1
            continue
        if "spare_groups_short" in fault and spares is None:
            print(f"skipped {fault['name']}: this layout has no spare cells")
            skipped += 1
            continue
        design = parse_def(flow / "placed.def")
        planted = json.loads(json.dumps(plan))
        plant(design, planted, fault, spares)
        checker, _, _ = judge(design, planted, masters, spares, frozen)
        caught = bool(checker.failures)
        missed += not caught
        print(f"{'caught' if caught else 'MISSED'} {fault['name']}: {checker.failures[0] if caught else 'no failure'}")
    print(f"check_floorplan: {len(faults) - missed - skipped} faults caught, {missed} missed" + (f", {skipped} skipped" if skipped else ""))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
