"""The netlist that a functional ECO brings into the released layout.

The new synthesized netlist has plain flops and no scan chains, while the layout holds each register as its scan
twin, stitched into chains. This writes the synthesized netlist with every register given the layout's cell, its
scan enable and the scan input that it has in the layout (traced through buffers to the register or port that
drives it), and each scan output driven by the register that ends its chain there. Whatever else differs between
the two is the ECO.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import BUFFER, FLOP, INVERTER, Unreadable, cell_parts, read_design  # noqa: E402

INSTANCE = re.compile(r"^(?P<indent>\s*)(?P<master>\w+)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>[^;]*?)\);", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^()]*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def trace(design, drivers, net, output=False):
    # the register output or port behind a chain of buffers and inverters, and the inversions on the way
    inversions = 0
    for _ in range(64):
        if net in design.ports and not output:
            return ("port", net, inversions)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise Unreadable(f"net {net} has {len(found)} drivers in the layout's netlist")
        instance, pin = found[0]
        base, _ = cell_parts(design.instances[instance])
        if FLOP.match(base):
            if pin != "QN":
                raise Unreadable(f"net {net} comes from {instance}/{pin}; the chains run from QN")
            return ("register", instance, inversions)
        if BUFFER.match(base) or INVERTER.match(base):
            inversions += bool(INVERTER.match(base))
            net = design.connections[(instance, "A")]
            output = False
            continue
        raise Unreadable(f"net {net} is driven by {instance} ({design.instances[instance]}), not a buffer")
    raise Unreadable(f"net {net}: no end to the buffers")


def main():
    parser = argparse.ArgumentParser(description="the synthesized netlist with the layout's scan flops and chains")
    parser.add_argument("synthesized", help="the new synthesized netlist")
    parser.add_argument("layout", help="the layout's netlist (write_verilog of the start database)")
    parser.add_argument("out", help="the netlist to write")
    parser.add_argument("--prefix", default="eco_", help="prefix for the synthesized netlist's numbered names")
    args = parser.parse_args()

    layout = read_design(args.layout)
    drivers = layout.drivers()
    text = Path(args.synthesized).read_text()

    # the register's QN net in the synthesized netlist, by register name
    outputs = {}
    for match in INSTANCE.finditer(text):
        if FLOP.match(match["master"]):
            pins = {found["pin"]: found["net"].strip() for found in PIN.finditer(match["pins"])}
            outputs[plain(match["name"].strip())] = pins.get("QN")

    def source(kind, name, inversions, where):
        if inversions % 2:
            raise Unreadable(f"{where}: the layout inverts the scan path, which this script does not rebuild")
        if kind == "port":
            return escaped(name) if "[" not in name else name
        if name not in outputs or outputs[name] is None:
            raise Unreadable(f"{where}: register {name} of the layout is not in the synthesized netlist")
        return outputs[name]

    swapped = 0
    missing = []

    def swap(match):
        nonlocal swapped
        name = plain(match["name"].strip())
        if not FLOP.match(match["master"]):
            return match[0]
        master = layout.instances.get(name)
        if master is None:
            missing.append(name)
            return match[0]
        if not master.startswith("SDF"):
            # registers outside the chains keep the layout's cell
            swapped += master != match["master"]
            return match[0].replace(match["master"], master, 1)
        si = trace(layout, drivers, layout.connections[(name, "SI")])
        scan_in = source(*si, f"{name}/SI")
        enable = trace(layout, drivers, layout.connections[(name, "SE")])
        if enable[0] != "port" or enable[2] % 2:
            raise Unreadable(f"{name}/SE is not the scan enable port through buffers")
        swapped += 1
        pins = match["pins"].rstrip()
        return (f"{match['indent']}{master} {match['name'].strip()} ({pins},\n"
                f"    .SE({enable[1]}),\n    .SI({scan_in})\n  );")

    text = INSTANCE.sub(swap, text)
    if missing:
        raise Unreadable(f"{len(missing)} registers of the synthesized netlist are not in the layout, "
                         f"such as {missing[0]}: the ECO would add registers")

    # scan outputs: the driver of each in the synthesized netlist takes the register that ends the chain
    chains = 0
    for port in sorted(layout.ports):
        if not port.startswith("scan_out"):
            continue
        kind, name, inversions = trace(layout, drivers, port, output=True)
        net = source(kind, name, inversions, port)
        pattern = re.compile(r"(\.Y\(" + re.escape(port) + r"\),\s*\.A\()([^()]*)(\))")
        text, count = pattern.subn(lambda found: found[1] + net + found[3], text)
        if count != 1:
            raise Unreadable(f"{port}: {count} buffers drive it in the synthesized netlist, one expected")
        chains += 1

    # the synthesized netlist's own gate and net names (_123_) are taken by other gates and nets in the layout
    text = re.sub(r"(?<![\w$\\])_(\d+)_(?![\w$])", lambda found: args.prefix + found[1] + "_", text)

    Path(args.out).write_text(text)
    print(f"eco_target: {swapped} registers take the layout's cells, {chains} scan outputs their chains' ends")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        sys.exit(f"eco_target: {error}")
