"""A copy of an abstract LEF, as the flow writes it, with its footprint scaled, a pin moved to another edge, two pins'
shapes swapped or a pin's direction changed, for the LEF comparison's cases."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$")
SIZE = re.compile(r"^(\s*SIZE\s+)(\S+) BY (\S+)(\s*;.*)$")
TOLERANCE = 0.001


def number(value):
    return f"{round(value, 3):.3f}".rstrip("0").rstrip(".")


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    for edge, on_edge in (("west", x1 <= TOLERANCE), ("east", x2 >= width - TOLERANCE),
                          ("south", y1 <= TOLERANCE), ("north", y2 >= height - TOLERANCE)):
        if on_edge:
            return edge
    return None


# the shape keeps its depth into the block and its length along the edge
def place(box, old, edge, fraction, width, height):
    x1, y1, x2, y2 = box
    depth, length = (x2 - x1, y2 - y1) if old in ("west", "east") else (y2 - y1, x2 - x1)
    if edge in ("west", "east"):
        centre = fraction * height
        left = 0 if edge == "west" else width - depth
        return left, centre - length / 2, left + depth, centre + length / 2
    centre = fraction * width
    bottom = 0 if edge == "south" else height - depth
    return centre - length / 2, bottom, centre + length / 2, bottom + depth


def fraction_along(box, width, height):
    x1, y1, x2, y2 = box
    if edge_of(box, width, height) in ("west", "east"):
        return (y1 + y2) / 2 / height
    return (x1 + x2) / 2 / width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, help="footprint scale on both axes; edge pins keep their fraction")
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "EDGE"), help="EDGE: west, east, south or north")
    parser.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"))
    parser.add_argument("--direction", nargs=2, metavar=("PIN", "DIRECTION"))
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    size = next((SIZE.match(line) for line in lines if SIZE.match(line)), None)
    if size is None:
        sys.exit(f"edit_lef: no SIZE in {args.source}")
    width, height = float(size[2]), float(size[3])
    scale = args.scale or 1.0
    new_width, new_height = width * scale, height * scale

    # each line's pin, or None outside a pin
    owners = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        owners.append(pin)
        if pin is not None and words == ["END", pin]:
            pin = None

    # the swapped pins exchange their PORT bodies
    if args.swap:
        first, second = args.swap
        bodies = {}
        for name in (first, second):
            indices = [index for index, owner in enumerate(owners) if owner == name and RECT.match(lines[index])]
            if not indices:
                sys.exit(f"edit_lef: no shape of PIN {name}")
            bodies[name] = indices
        if len(bodies[first]) != len(bodies[second]):
            sys.exit("edit_lef: the swapped pins have different shape counts")
        for a, b in zip(bodies[first], bodies[second]):
            lines[a], lines[b] = lines[b], lines[a]

    for option in (args.move_pin, args.direction):
        if option and option[0] not in owners:
            sys.exit(f"edit_lef: no PIN {option[0]} in {args.source}")
    if args.move_pin and args.move_pin[1] not in ("west", "east", "south", "north"):
        sys.exit(f"edit_lef: {args.move_pin[1]} is not an edge")

    edited = []
    for line, owner in zip(lines, owners):
        words = line.split()
        if SIZE.match(line):
            match = SIZE.match(line)
            line = f"{match[1]}{number(new_width)} BY {number(new_height)}{match[4]}"
        elif args.direction and owner == args.direction[0] and words[:1] == ["DIRECTION"]:
            line = re.sub(r"DIRECTION \S+( \S+)? ;", f"DIRECTION {args.direction[1]} ;", line)
        elif RECT.match(line):
            match = RECT.match(line)
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            edge = edge_of(box, width, height) if owner else None
            if edge is None:
                box = tuple(value * scale for value in box)
            else:
                target = args.move_pin[1] if args.move_pin and owner == args.move_pin[0] else edge
                box = place(box, edge, target, fraction_along(box, width, height), new_width, new_height)
            line = match[1] + " ".join(number(value) for value in box) + match[6]
        edited.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(edited) + "\n")


if __name__ == "__main__":
    main()
