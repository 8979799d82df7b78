#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError:
    db = None

# Base layers are V0 and all below it, by GDS layer number. V0 joins the local interconnect to M1 inside the
# kit's cells, and the kit's technology LEF has no via on it, so it changes only with the cells. M1 is
# a metal layer: it is a routing layer of that LEF, the router's M1-M2 vias draw pads on it at the cell pins and
# the power grid draws its rails. The die area, cell boundaries, placement blockages and regions stay with the
# base, because a metal-only change keeps the footprint and the placement.
BASE_LAYERS = {
    1, 2, 3,  # well, fin, substrate
    7, 8, 10, 11,  # gate, dummy, gate cut, active
    12, 13, 88, 97, 98, 110,  # selects, SDT, Vt marks
    16, 17, 18, 29,  # local interconnect, V0
    99, 100, 101, 235,  # markers, boundary, text, die area
    31, 32,  # placement blockages, regions
}
METAL_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

# the DEF reader numbers the placement blockages and regions itself, since the kit's map has no entry for them
READER_LAYERS = {(31, 0): "PLACEMENT_BLK", (32, 0): "REGIONS"}

INSTANCE_NAME = 1
SHOWN = 10


class Unreadable(Exception):
    pass


def kit_layer_names(platform):
    names = {}
    try:
        root = ElementTree.parse(platform / "KLayout" / "asap7.lyp").getroot()
        for entry in root.iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and label:
                names[(int(source[1]), int(source[2]))] = label[1].strip()

        # the LEF/DEF reader's map adds the die area
        technology = ElementTree.parse(platform / "KLayout" / "asap7.lyt").getroot()
        layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", layer_map):
            names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"kit layer names: {error}")
    if not names:
        raise Unreadable(f"no layer names in {platform / 'KLayout'}")
    names.update(READER_LAYERS)
    return names


def layer_class(key):
    if key[0] in METAL_LAYERS:
        return "metal"
    if key[0] in BASE_LAYERS:
        return "base"
    return None


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


class Differences:
    """Collects, per layer, the windows of the top cell where the two layouts can differ."""

    def __init__(self, before, top_before, after, top_after):
        self.layouts = (before, after)
        self.tops = (top_before, top_after)
        self.subtrees = [
            {layout.cell(index).name for index in top.called_cells()} for layout, top in zip(self.layouts, self.tops)
        ]
        self.windows = defaultdict(list)
        self.only = defaultdict(lambda: [0, 0])
        self.whole = set()
        self.placements = ([], [])
        self.in_top = False
        self.in_subtree = False
        self.layer = None

    def begin_cell(self, cell_before, cell_after):
        name = (cell_before or cell_after).name
        self.in_top = name == self.tops[0].name
        self.in_subtree = any(name in subtree for subtree in self.subtrees)

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, item):
        if self.in_top:
            self.windows[self.layer].append(item.bbox().enlarged(1, 1))
            self.only[self.layer][side] += 1
        elif self.in_subtree:
            self.whole.add(self.layer)

    def instance(self, side, placement):
        layout = self.layouts[side]
        if not (self.in_top or self.in_subtree):
            return
        if self.in_top:
            self.placements[side].append(placement.dup())
        for index in layout.layer_indexes():
            box = placement.bbox(layout, index)
            if box.empty():
                continue
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if self.in_top:
                self.windows[key].append(box.enlarged(1, 1))
                self.only[key][side] += 1
            else:
                self.whole.add(key)

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_instance_in_a_only = lambda placement, properties: self.instance(0, placement)
        diff.on_instance_in_b_only = lambda placement, properties: self.instance(1, placement)
        for kind in ("box", "polygon", "path", "text"):
            setattr(diff, f"on_{kind}_in_a_only", lambda item, properties: self.shape(0, item))
            setattr(diff, f"on_{kind}_in_b_only", lambda item, properties: self.shape(1, item))
        flags = (
            db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
            | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers
        )
        return diff.compare(self.tops[0], self.tops[1], flags)


def layer_difference(layouts, tops, indexes, windows, store):
    """XOR area and text count between the two flattened layers, inside the windows or over the whole layer."""
    regions = []
    texts = []
    for layout, top, index in zip(layouts, tops, indexes):
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue

        # a cell that differs in itself is compared wherever it is placed, hierarchically
        if windows is None:
            shapes = top.begin_shapes_rec(index)
            regions.append(db.Region(shapes, store))
        else:
            shapes = db.RecursiveShapeIterator(layout, top, index, windows, False)
            regions.append(db.Region(shapes))
        shapes.reset()
        texts.append(Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each()))
    xor = regions[0] ^ regions[1]
    if windows is not None:
        xor &= windows
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return xor.area(), xor.count(), text_changes


def placement_name(layout, top, placement):
    box = placement.bbox(layout)
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index == placement.cell_index and instance.trans == placement.trans:
            name = instance.property(INSTANCE_NAME)
            if name is not None:
                return str(name)
    return "(unnamed)"


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer, flattened from the top cell, and fail when a base layer differs."
    )
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--top", default="viana_tsc")
    parser.add_argument(
        "--platform",
        type=pathlib.Path,
        default=pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7",
        help="ASAP7 platform folder with the KLayout layer properties (default $FLOW_HOME/platforms/asap7)",
    )
    args = parser.parse_args()

    if db is None:
        print("gds_layers: the klayout Python module is missing")
        return 2
    try:
        names = kit_layer_names(args.platform)
        before, top_before = read_layout(args.before, args.top)
        after, top_after = read_layout(args.after, args.top)
    except Unreadable as error:
        print(f"gds_layers: {error}")
        return 2
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"gds_layers: database units differ, {before.dbu} and {after.dbu} um")
        return 2

    layers = (layer_keys(before), layer_keys(after))
    unknown = sorted(key for key in set(layers[0]) | set(layers[1]) if key not in names or layer_class(key) is None)
    if unknown:
        print(f"gds_layers: layers of no known class: {', '.join(f'{layer}/{datatype}' for layer, datatype in unknown)}")
        return 2

    differences = Differences(before, top_before, after, top_after)
    differences.compare()

    rows = []
    alike = []
    store = db.DeepShapeStore()
    store.threads = 4
    # every difference lies within the placements and shapes that one side alone has, so the XOR is taken there
    for key in sorted(set(differences.windows) | differences.whole):
        indexes = (layers[0].get(key), layers[1].get(key))
        if key in differences.whole:
            windows = None
        else:
            windows = db.Region()
            for box in differences.windows[key]:
                windows.insert(box)
            windows.merge()
        area, polygons, texts = layer_difference((before, after), (top_before, top_after), indexes, windows, store)
        only_before, only_after = differences.only[key]
        if area == 0 and texts == 0:
            alike.append(key)
            continue
        rows.append((key, only_before, only_after, polygons, area * before.dbu**2, texts, key in differences.whole))

    print(f"{args.before} against {args.after}, top cell {args.top}, {top_before.child_instances()} and "
          f"{top_after.child_instances()} placements")
    for side, path in enumerate((args.before, args.after)):
        placements = differences.placements[side]
        layout, top = (before, top_before) if side == 0 else (after, top_after)
        for placement in placements[:SHOWN]:
            origin = placement.trans.disp.to_dtype(layout.dbu)
            print(f"placed in {path} only: {placement_name(layout, top, placement)} "
                  f"{layout.cell(placement.cell_index).name} at ({origin.x:.3f}, {origin.y:.3f}) {placement.trans.rot * 90}"
                  f"{' mirrored' if placement.trans.is_mirror() else ''}")
        if len(placements) > SHOWN:
            print(f"placed in {path} only: {len(placements) - SHOWN} more")

    if rows:
        print(f"{'layer':8} {'name':22} {'class':6} {'before':>8} {'after':>8} {'polygons':>9} {'xor um2':>12} {'texts':>6}")
        for key, only_before, only_after, polygons, area, texts, whole in rows:
            counts = ("whole", "layer") if whole else (only_before, only_after)
            print(f"{f'{key[0]}/{key[1]}':8} {names[key]:22} {layer_class(key):6} {counts[0]:>8} {counts[1]:>8} "
                  f"{polygons:9d} {area:12.6f} {texts:6d}")
    if alike:
        print(f"same geometry, other shapes: {', '.join(f'{names[key]} ({key[0]}/{key[1]})' for key in alike)}")

    base = [names[row[0]] for row in rows if layer_class(row[0]) == "base"]
    metal = [names[row[0]] for row in rows if layer_class(row[0]) == "metal"]
    if base:
        layers_differ = "1 base layer differs" if len(base) == 1 else f"{len(base)} base layers differ"
        print(f"FAIL gds layers: {layers_differ}: {', '.join(base)}")
        return 1
    if metal:
        layers_differ = "1 metal or via layer differs" if len(metal) == 1 else f"{len(metal)} metal and via layers differ"
        print(f"PASS gds layers: {layers_differ} ({', '.join(metal)}), no base layer")
    else:
        print("PASS gds layers: no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
