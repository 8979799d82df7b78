"""A metal-only ECO on spare cells, between a released layout's netlist and a new synthesized netlist.

cones: both netlists are simulated on the same random values at their registers, ports and memory outputs, and
every register whose next state or clock enable differs is listed. From each changed register's input the new
netlist is followed back to nets whose values equal those of a net in the old one (or its inverse); the logic
between is the difference, which is written as a module for synthesis onto the spare cells' functions.

assign: the synthesized difference takes free spare cells of the old layout, nearest to the logic that it joins,
and the edits are written as a script for the layout. The old netlist with the edits is simulated again against
the new one, and every register and output must agree.
"""
import argparse
import gzip
import hashlib
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Unreadable, read_design  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
FUNCTION_TEXT = {}


# library cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.inverted = False
        self.clock_gate = False

    def evaluate(self, expression, values):
        return expression(values) & MASK


def compile_function(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Unreadable(f"{where}: cannot read the function {text!r}")
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"\w+", token)
        if operand_start and previous is not None and (previous == ")" or re.fullmatch(r"\w+", previous) or previous == "'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            raise Unreadable(f"{where}: postfix inversion in {text!r}")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif re.fullmatch(r"\w+", token):
            out.append(f"v[{token!r}]")
        else:
            out.append(token)
        previous = token
    return eval("lambda v: " + " ".join(out), {"MASK": MASK})


def read_library(paths):
    cells = {}
    heading = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([\w,\s\"]*?)\"?\s*\)", re.M)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        found = list(heading.finditer(text))
        cell = None
        for number, match in enumerate(found):
            end = found[number + 1].start() if number + 1 < len(found) else len(text)
            segment = text[match.end():end]
            kind, name = match[1], match[2]
            if kind == "cell":
                cell = Cell(name.strip())
                cells[cell.name] = cell
                cell.clock_gate = "clock_gating_integrated_cell" in segment
            elif cell is None:
                continue
            elif kind == "pin":
                direction = re.search(r"^\s*direction\s*:\s*(\w+)", segment, re.M)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", segment, re.M)
                if direction and direction[1] == "input":
                    cell.inputs.append(name)
                elif direction and direction[1] == "output":
                    cell.outputs[name] = compile_function(function[1], f"{cell.name}/{name}") if function else None
                    if function:
                        FUNCTION_TEXT.setdefault(cell.name, {})[name] = function[1]
            elif kind == "ff":
                variables = [word.strip().strip('"') for word in name.split(",")]
                cell.state = tuple(variables)
                cell.next_state = compile_function(re.search(r"next_state\s*:\s*\"([^\"]*)\"", segment)[1], cell.name)
            elif kind == "latch" and not cell.clock_gate:
                cell.state = ("latch",)
    for cell in cells.values():
        if cell.next_state:
            # the state variable holds the data or its inverse: the data input at 1 with the scan enable low
            probe = {pin: 0 for pin in cell.inputs}
            probe["D"] = MASK
            cell.inverted = (cell.next_state(probe) & 1) == 0
    return cells


def read_macro_pins(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            outputs[name] = {pin for pin, text_of in pins if re.search(r"DIRECTION\s+OUTPUT", text_of)}
    return outputs


# the layout's places

def read_places(path):
    text = Path(path).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)[1])
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units, master)
    pins = {}
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for record in block[1].split(";") if block else []:
        name = re.search(r"-\s+(\S+)", record)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if name and place:
            pins[name[1].replace("\\", "")] = (int(place[1]) / units, int(place[2]) / units)
    return places, pins


# simulation

def random_word(key, draw=""):
    seed = int.from_bytes(hashlib.sha256((draw + key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, design, cells, macros, held, draw=""):
        self.design = design
        self.draw = draw
        self.cells = cells
        self.held = held
        self.pins = {}
        for (instance, pin), net in design.connections.items():
            self.pins.setdefault(instance, {})[pin] = net
        self.driver = {}
        self.loads = {}
        for instance, master in design.instances.items():
            cell = cells.get(master)
            outputs = set(cell.outputs) if cell else macros.get(master)
            if outputs is None:
                raise Unreadable(f"{instance}: no library cell or macro {master}")
            for pin, net in self.pins.get(instance, {}).items():
                base = pin.split("[")[0]
                if pin in outputs or base in outputs:
                    if net in self.driver:
                        raise Unreadable(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.values = {}
        self.undriven = set()

    def flops(self):
        return {name for name, master in self.design.instances.items()
                if master in self.cells and self.cells[master].state and self.cells[master].next_state}

    def state_word(self, instance):
        cell = self.cells[self.design.instances[instance]]
        data = random_word("register:" + instance, self.draw)
        return data ^ MASK if cell.inverted else data

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needed = self.try_value(current)
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def try_value(self, net):
        if net == "1'b0":
            return 0, None
        if net == "1'b1":
            return MASK, None
        if net in self.held:
            return self.held[net], None
        if net not in self.driver:
            if net in self.design.ports:
                return random_word("port:" + net, self.draw), None
            self.undriven.add(net)
            return 0, None
        instance, pin = self.driver[net]
        master = self.design.instances[instance]
        cell = self.cells.get(master)
        if cell is None:
            return random_word(f"macro:{instance}/{pin}", self.draw), None
        if cell.clock_gate:
            return random_word("clock:" + instance, self.draw), None
        if cell.state:
            if cell.state[0] == "latch":
                return random_word("latch:" + instance, self.draw), None
            state = self.state_word(instance)
            values = {cell.state[0]: state, cell.state[1]: state ^ MASK}
            return cell.evaluate(cell.outputs[pin], values), None
        inputs = self.pins.get(instance, {})
        needed = [inputs[name] for name in cell.inputs if name in inputs and inputs[name] not in self.values]
        if needed:
            return None, needed
        values = {name: self.values[inputs[name]] if name in inputs else 0 for name in cell.inputs}
        function = cell.outputs[pin]
        if function is None:
            raise Unreadable(f"{instance}: {master}/{pin} has no function")
        return cell.evaluate(function, values), None

    def next_data(self, instance):
        cell = self.cells[self.design.instances[instance]]
        inputs = self.pins.get(instance, {})
        values = {name: self.value(inputs[name]) if name in inputs else 0 for name in cell.inputs}
        state = cell.next_state(values) & MASK
        return state ^ MASK if cell.inverted else state

    def enable(self, instance):
        # the clock gate behind the register's clock pin, through buffers and inverters
        net = self.pins.get(instance, {}).get("CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            cell = self.cells.get(self.design.instances[source])
            if cell is None:
                return None
            if cell.clock_gate:
                inputs = self.pins[source]
                enable = self.value(inputs["ENA"]) if "ENA" in inputs else MASK
                if "SE" in inputs:
                    enable |= self.value(inputs["SE"])
                return enable
            if cell.state or len(cell.inputs) != 1:
                return None
            net = self.pins[source].get(cell.inputs[0])
        return None


def instance_place(places, name):
    if name in places:
        return places[name][0:2]
    return None


def net_place(netlist, places, pins, net):
    if net in netlist.driver:
        found = instance_place(places, netlist.driver[net][0])
        if found:
            return found
    if net in pins:
        return pins[net]
    return None


def usable(netlist, cells):
    # nets that a gate drives: no clock, tie or spare net
    if getattr(netlist, "_usable", None) is None:
        found = set()
        for net, (instance, _) in netlist.driver.items():
            cell = cells.get(netlist.design.instances[instance])
            if cell is None or cell.clock_gate or SPARE.match(instance) or (not cell.inputs and not cell.state):
                continue
            found.add(net)
        netlist._usable = found
    return netlist._usable


def fits(word, on, off):
    return word & on == on and word & off == 0


def gate_form(old, new, targets):
    # every changed register's new input as its old input AND g (new within old) or OR g (old within new), for one
    # g; the values that g must take where they differ, and the old input of each
    inputs = {}
    for target, registers in targets.items():
        nets = {old.pins[name]["D"] for name in registers}
        words = {old.value(net) for net in nets}
        if len(words) != 1:
            return None
        inputs[target] = sorted(nets)[0]
    for kind in ("and", "or"):
        on = off = 0
        for target, old_input in inputs.items():
            after, before = new.value(target), old.value(old_input)
            if kind == "and" and after & ~before & MASK == 0:
                on |= after
                off |= before & ~after & MASK
            elif kind == "or" and before & ~after & MASK == 0:
                on |= after & ~before & MASK
                off |= ~after & MASK
            else:
                break
        else:
            if on & off == 0:
                return kind, on, off, inputs
    return None


def ignored(args, port):
    return any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.ignore_port)


# cones

def cones(args):
    cells = read_library(args.liberty)
    macros = read_macro_pins(args.macro_lef)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = MASK if int(value) else 0
    old = Netlist(read_design(args.old), cells, macros, held)
    new = Netlist(read_design(args.new), cells, macros, held)
    places, port_places = read_places(args.old_def)
    print(f"spare_patch: old netlist {len(old.design.instances)} cells, new {len(new.design.instances)}")

    old_flops, new_flops = old.flops(), new.flops()
    if new_flops - old_flops:
        missing = sorted(new_flops - old_flops)
        raise Unreadable(f"{len(missing)} registers of the new netlist are not in the old one, such as {missing[0]}")
    changed = []
    for name in sorted(new_flops):
        data = new.next_data(name) != old.next_data(name)
        enable_new, enable_old = new.enable(name), old.enable(name)
        gated = (enable_new is None) != (enable_old is None) or (enable_new is not None and enable_new != enable_old)
        if gated:
            raise Unreadable(f"register {name}: its clock enable changed, which spare gates on the data side cannot mend")
        if data:
            changed.append(name)
    outputs = [port for port in sorted(new.design.ports) if port in new.driver and not ignored(args, port)]
    for port in outputs:
        if port not in old.design.ports:
            raise Unreadable(f"output {port} is not in the old netlist")
        if new.value(port) != old.value(port):
            raise Unreadable(f"output {port} changed, which this stage does not patch")
    for instance, master in sorted(new.design.instances.items()):
        if master in cells:
            continue
        for pin, net in sorted(new.pins.get(instance, {}).items()):
            if new.driver.get(net) == (instance, pin):
                continue
            old_net = old.pins.get(instance, {}).get(pin)
            if old_net is None or old.value(old_net) != new.value(net):
                raise Unreadable(f"memory input {instance}/{pin} changed, which this stage does not patch")
    if not changed:
        raise Unreadable("no register's next state differs: nothing to patch")
    print(f"spare_patch: {len(changed)} registers change their next state:")
    for name in changed:
        print(f"  {name}")

    # old nets by value, for the boundary of the difference; clock, tie and spare nets are left out
    index = {}
    for net in old.driver:
        instance, _ = old.driver[net]
        cell = cells.get(old.design.instances[instance])
        if cell is None or cell.clock_gate or SPARE.match(instance) or not cell.inputs and not cell.state:
            continue
        word = old.value(net)
        if word in (0, MASK):
            continue
        index.setdefault(word, []).append((net, False))
        index.setdefault(word ^ MASK, []).append((net, True))

    centre = [sum(instance_place(places, name)[axis] for name in changed) / len(changed) for axis in (0, 1)]

    def pick(candidates):
        def cost(candidate):
            place = net_place(old, places, port_places, candidate[0]) or (1e6, 1e6)
            return (candidate[1], math.dist(place, centre), candidate[0])
        return min(candidates, key=cost)

    targets = {}
    for name in changed:
        targets.setdefault(new.pins[name]["D"], []).append(name)
    boundary = {}
    patch = []
    gated = {}

    def walk(start):
        seen = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            word = new.value(net)
            if net not in targets and word in index:
                boundary[net] = pick(index[word])
                continue
            if net not in new.driver:
                raise Unreadable(f"net {net} of the new netlist has no driver and no equal in the old one")
            instance, pin = new.driver[net]
            cell = cells.get(new.design.instances[instance])
            if cell is None or cell.state or cell.clock_gate or len(cell.outputs) != 1:
                raise Unreadable(f"the difference reaches {instance} ({new.design.instances[instance]}), which is no gate")
            patch.append(instance)
            stack.extend(new.pins[instance][name] for name in cell.inputs if name in new.pins[instance])

    # first choice: each changed register keeps its old input, gated by one signal that all of them share (new =
    # old AND g, or old OR g), which is the smallest change; g is an old net if one fits, else a new net's cone
    form = gate_form(old, new, targets)
    if form:
        kind, on, off, inputs = form
        found = [(net, inverted) for net in old.driver for inverted in (False, True)
                 if net in usable(old, cells) and fits(old.value(net) ^ (MASK if inverted else 0), on, off)]
        if found:
            choice = pick(found)
            boundary["gate:g"] = choice
            print(f"spare_patch: every changed register takes its old input {kind.upper()} "
                  f"{'~' if choice[1] else ''}{choice[0]}, a net of the old netlist")
        else:
            found = [net for net in new.driver if fits(new.value(net), on, off)]
            if found:
                walk([found[0]])
                boundary["gate:g"] = None
                gated["gate:g"] = found[0]
                print(f"spare_patch: every changed register takes its old input {kind.upper()} the new netlist's {found[0]}")
        if found:
            for number, (target, old_input) in enumerate(sorted(inputs.items())):
                boundary[f"gate:d{number}"] = (old_input, False)
                gated[target] = (kind, f"gate:d{number}", "gate:g")
    if not gated:
        walk(list(targets))

    print(f"spare_patch: the difference is {len(patch) + len([key for key in gated if not key.startswith('gate:')])} gates "
          f"between {len([key for key, value in boundary.items() if value])} nets that the old netlist has and "
          f"{len(targets)} register inputs")
    for net, value in sorted(boundary.items(), key=lambda item: str(item[1])):
        if value:
            print(f"  input {'~' if value[1] else ''}{value[0]}")

    # the difference as a module of assignments, for synthesis onto the spare cells' functions
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = sorted({value[0] for value in boundary.values() if value})
    input_names = {old_net: f"i{number}" for number, old_net in enumerate(inputs)}
    output_names = {net: f"o{number}" for number, net in enumerate(sorted(targets))}
    lines = ["module spare_patch ("]
    lines.append(",\n".join([f"  input {input_names[net]}" for net in inputs] +
                            [f"  output {output_names[net]}" for net in sorted(targets)]))
    lines.append(");")
    body = []
    for net, value in sorted(boundary.items()):
        if value:
            body.append(f"  assign {wire(net)} = {'~' if value[1] else ''}{input_names[value[0]]};")
    for net, value in sorted(gated.items()):
        if net == "gate:g":
            body.append(f"  assign {wire(net)} = {wire(value)};")
        else:
            kind, data, gate = value
            body.append(f"  assign {wire(net)} = {wire(data)} {'&' if kind == 'and' else '|'} {wire(gate)};")
    for instance in sorted(patch):
        cell = cells[new.design.instances[instance]]
        pin, function = next(iter(cell.outputs.items()))
        text = FUNCTION_TEXT[cell.name][pin]
        for name in sorted(cell.inputs, key=len, reverse=True):
            net = new.pins[instance].get(name)
            text = re.sub(rf"\b{name}\b", wire(net) if net else "1'b0", text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append(f"  assign {wire(new.pins[instance][pin])} = {text};")
    for net in sorted(targets):
        body.append(f"  assign {output_names[net]} = {wire(net)};")
    declared = sorted(set(names.values()), key=lambda name: int(name[1:]))
    lines.append("\n".join(f"  wire {name};" for name in declared))
    lines.extend(body)
    lines.append("endmodule")
    Path(args.out_verilog).write_text("\n".join(lines) + "\n")

    record = {
        "registers": changed,
        "inputs": {input_names[net]: net for net in inputs},
        "outputs": {output_names[net]: targets[net] for net in sorted(targets)},
        "new_gates": len(patch),
    }
    Path(args.out_json).write_text(json.dumps(record, indent=1) + "\n")

    # the nets and registers at the difference's ports, for the start layout's timing
    lines = [f"input {port} {net}" for port, net in record["inputs"].items()]
    lines += [f"output {port} {' '.join(registers)}" for port, registers in record["outputs"].items()]
    Path(args.out_ports).write_text("\n".join(lines) + "\n")


# assign

def assign(args):
    cells = read_library(args.liberty)
    macros = read_macro_pins(args.macro_lef)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = MASK if int(value) else 0
    record = json.loads(Path(args.patch).read_text())
    old_design = read_design(args.old)
    old = Netlist(old_design, cells, macros, held)
    new = Netlist(read_design(args.new), cells, macros, held)
    places, port_places = read_places(args.old_def)
    mapped = read_design(args.mapped, top="spare_patch")
    spare_masters = {master for master in args.spare_cell}

    # free spares: open outputs
    free = {}
    for name, (x, y, master) in places.items():
        match = SPARE.match(name)
        if not match or master not in spare_masters:
            continue
        output = next(iter(cells[master].outputs))
        if (name, output) in old_design.connections:
            continue
        free.setdefault(master, []).append((name, x, y))
    print("spare_patch: free spares " + ", ".join(f"{master} {len(found)}" for master, found in sorted(free.items())))

    gates = {}
    for instance, master in mapped.instances.items():
        if master not in spare_masters:
            raise Unreadable(f"the synthesized difference uses {master} ({instance}), which no spare cell is")
        gates[instance] = master
    mapped_pins = {}
    for (instance, pin), net in mapped.connections.items():
        mapped_pins.setdefault(instance, {})[pin] = net

    # the difference's nets: inputs are old nets, outputs the changed registers' inputs
    def old_of(net):
        return record["inputs"].get(net)

    fixed = {}
    for port, old_net in record["inputs"].items():
        place = net_place(old, places, port_places, old_net)
        fixed.setdefault(port, []).append(place)
    for port, registers in record["outputs"].items():
        fixed.setdefault(port, []).extend(instance_place(places, name) for name in registers)
    nets = {}
    for instance in gates:
        for pin, net in mapped_pins[instance].items():
            nets.setdefault(net, []).append(instance)

    # places: each gate at the mean of what its nets join, repeated until it settles
    everything = [place for found in fixed.values() for place in found if place]
    start = [sum(place[axis] for place in everything) / len(everything) for axis in (0, 1)]
    where = {instance: list(start) for instance in gates}

    def ideal(instance, taken):
        points = []
        for pin, net in mapped_pins[instance].items():
            points.extend(place for place in fixed.get(net, []) if place)
            for other in nets.get(net, []):
                if other != instance:
                    points.append(taken.get(other, where[other]))
        return [sum(point[axis] for point in points) / len(points) for axis in (0, 1)] if points else start

    for _ in range(50):
        for instance in gates:
            where[instance] = ideal(instance, {})

    # the gates nearest to fixed pins first, each on the nearest free spare of its cell
    taken = {}
    choice = {}
    order = sorted(gates, key=lambda instance: min(
        [math.dist(where[instance], place) for pin, net in mapped_pins[instance].items()
         for place in fixed.get(net, []) if place] or [1e9]))
    refused = []
    for instance in order:
        target = ideal(instance, taken)
        candidates = free.get(gates[instance], [])
        if not candidates:
            refused.append(f"{instance} ({gates[instance]}): no free spare of that cell is left")
            continue
        best = min(candidates, key=lambda spare: math.dist(target, spare[1:]))
        distance = math.dist(target, best[1:])
        if distance > args.max_distance:
            refused.append(f"{instance} ({gates[instance]}): the nearest free spare, {best[0]}, is {distance:.1f} um "
                           f"from its place at {target[0]:.1f} {target[1]:.1f}, over {args.max_distance} um")
            continue
        candidates.remove(best)
        taken[instance] = best[1:]
        choice[instance] = (best[0], distance, target)
    if refused:
        for line in refused:
            print(f"spare_patch: refused: {line}")
        raise Unreadable(f"{len(refused)} gates of the difference have no free spare within {args.max_distance} um")

    # new nets, and the edits
    net_names = {}
    for net in sorted(nets):
        if net in record["inputs"] or net in record["outputs"]:
            continue
        net_names[net] = f"{args.prefix}n{len(net_names)}"
    for port in record["outputs"]:
        net_names[port] = f"{args.prefix}d{len(net_names)}"

    def layout_net(net):
        if net in record["inputs"]:
            return record["inputs"][net]
        return net_names[net]

    edits = []
    connections = dict(old_design.connections)
    for instance in sorted(choice, key=lambda name: choice[name][0]):
        spare, distance, target = choice[instance]
        master = gates[instance]
        edits.append(f"# {instance} as {master}: {spare}, {distance:.1f} um from {target[0]:.1f} {target[1]:.1f}")
        for pin, net in sorted(mapped_pins[instance].items()):
            edits.append(f"spare_connect {{{spare}}} {pin} {{{layout_net(net)}}}")
            connections[(spare, pin)] = layout_net(net)
        print(f"spare_patch: {instance} ({master}) takes {spare}, {distance:.1f} um from its place")
    for port, registers in sorted(record["outputs"].items()):
        # an output that the synthesized difference ties straight to an input joins the old net
        source = net_names.get(port)
        driven = any(port in mapped_pins[instance].values() for instance in gates)
        if not driven:
            raise Unreadable(f"output {port} of the synthesized difference has no gate behind it")
        for name in registers:
            edits.append(f"spare_connect {{{name}}} D {{{source}}}")
            connections[(name, "D")] = source
    Path(args.out).write_text("\n".join(edits) + "\n")

    # the old netlist with the edits against the new one, on a second draw of values that the fit did not see
    old_design.connections = connections
    patched = Netlist(old_design, cells, macros, held, draw="check:")
    new = Netlist(new.design, cells, macros, held, draw="check:")
    wrong = [name for name in sorted(new.flops()) if patched.next_data(name) != new.next_data(name)]
    wrong += [port for port in sorted(new.design.ports)
              if port in new.driver and not ignored(args, port) and patched.value(port) != new.value(port)]
    if wrong:
        raise Unreadable(f"the patched netlist differs from the new one at {len(wrong)} registers or outputs, "
                         f"such as {wrong[0]}")
    used = {}
    for instance in choice:
        used[gates[instance]] = used.get(gates[instance], 0) + 1
    print(f"spare_patch: {len(choice)} spare cells taken (" + ", ".join(f"{master} {count}" for master, count in sorted(used.items())) +
          f"), {sum(len(found) for found in free.values())} left; the patched netlist equals the new one at every register and output")


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO on spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("cones", "assign"):
        command = commands.add_parser(name)
        command.add_argument("--old", required=True, help="the released layout's netlist")
        command.add_argument("--old-def", required=True, help="the released layout's DEF, for places")
        command.add_argument("--new", required=True, help="the new synthesized netlist")
        command.add_argument("--liberty", action="append", required=True)
        command.add_argument("--macro-lef", action="append", default=[])
        command.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
        command.add_argument("--ignore-port", action="append", default=[], help="outputs that scan adds, not compared")
    cone = commands.choices["cones"]
    cone.add_argument("--out-verilog", required=True)
    cone.add_argument("--out-json", required=True)
    cone.add_argument("--out-ports", required=True, help="the ports' nets and registers, one line each")
    place = commands.choices["assign"]
    place.add_argument("--patch", required=True, help="the record that cones wrote")
    place.add_argument("--mapped", required=True, help="the difference synthesized onto the spare cells' functions")
    place.add_argument("--spare-cell", action="append", required=True)
    place.add_argument("--max-distance", type=float, required=True, help="um from a gate's place to its spare")
    place.add_argument("--prefix", default="eco13_")
    place.add_argument("--out", required=True, help="the edits, as a script for the layout")
    args = parser.parse_args()
    if args.command == "cones":
        cones(args)
    else:
        assign(args)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        sys.exit(f"spare_patch: {error}")
