"""The wiring that a metal-only ECO changed: the nets of the layout whose pins or wires differ from the start
layout's, and the metal and via layers of their new wiring. A net whose pins are the same must keep its wires."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Unreadable, def_section, read_text  # noqa: E402


def read_nets(path):
    text = read_text(path)
    _, records = def_section(text, "NETS", path)
    nets = {}
    for record in records:
        name = record.split()[1].replace("\\", "")
        head, _, wiring = record.partition(" + ROUTED ")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ", 1)[0]))
        nets[name] = (pins, " ".join(wiring.split()))
    vias = {}
    _, records = def_section(text, "VIAS", path, required=False)
    for record in records:
        layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", record)
        if layers:
            vias[record.split()[1]] = layers[2]
    return nets, vias


def read_lef_vias(path):
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
        cuts = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer.startswith("V")]
        if cuts:
            vias[name] = cuts[0]
    return vias


def layers_of(wiring, vias):
    found = {}
    for segment in re.split(r"\bNEW\b", wiring):
        words = segment.split()
        if not words:
            continue
        if words[0] in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
            found[words[0]] = found.get(words[0], 0) + 1
        for word in words[1:]:
            if word in vias:
                found[vias[word]] = found.get(vias[word], 0) + 1
            elif re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                raise Unreadable(f"cannot read {word!r} in a route")
    return found


def main():
    parser = argparse.ArgumentParser(description="nets and layers that a metal-only ECO changed")
    parser.add_argument("start", help="the start layout's DEF")
    parser.add_argument("final", help="the patched layout's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, vias = read_nets(args.start)
    after, more = read_nets(args.final)
    vias.update(more)
    vias.update(read_lef_vias(args.tech_lef))

    new_pins = sorted(name for name in after if name not in before or after[name][0] != before[name][0])
    gone = sorted(name for name in before if name not in after)
    rewired = sorted(name for name in after if name in before and after[name][0] == before[name][0]
                     and after[name][1] != before[name][1])
    layers = {}
    for name in new_pins + rewired:
        for layer, count in layers_of(after[name][1], vias).items():
            layers[layer] = layers.get(layer, 0) + count

    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    lines = [
        f"nets with new pins: {len(new_pins)} ({len([name for name in new_pins if name not in before])} new)",
        f"nets removed: {len(gone)}",
        f"nets rewired with the same pins: {len(rewired)}",
        "new wiring by layer (segments and vias): " + ", ".join(f"{layer} {layers[layer]}" for layer in order),
        "",
        "nets with new pins:",
    ] + [f"  {name}" for name in new_pins] + ["nets rewired with the same pins:"] + [f"  {name}" for name in rewired]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    if rewired or gone:
        sys.exit(f"spare_wires: {len(rewired)} nets whose pins did not change were routed again, such as "
                 f"{(rewired + gone)[0]}, and {len(gone)} removed")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        sys.exit(f"spare_wires: {error}")
