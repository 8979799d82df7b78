"""Test copies of a GDS: one placement moved by whole sites to the right, or one box added to the top cell."""
import argparse
import sys

import klayout.db as db

SITE_WIDTH = 0.054
INSTANCE_NAME = 1

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="viana_tsc")
parser.add_argument("--move", metavar="INSTANCE", help="placement to move, by its DEF name")
parser.add_argument("--sites", type=int, default=1)
parser.add_argument("--add", metavar="LAYER/DATATYPE", help="layer of the added box")
parser.add_argument("--box", metavar="X1,Y1,X2,Y2", help="the added box in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"edit_gds: {args.source} has no cell {args.top}")

if args.move:
    found = [instance for instance in top.each_inst() if instance.property(INSTANCE_NAME) == args.move]
    if len(found) != 1:
        sys.exit(f"edit_gds: {len(found)} placements named {args.move} in {args.source}, one expected")
    instance = found[0]
    step = round(args.sites * SITE_WIDTH / layout.dbu)
    instance.transform(db.Trans(step, 0))
    print(f"edit_gds: {args.move} ({instance.cell.name}) moved by {args.sites} sites, {step * layout.dbu:.3f} um")

if args.add:
    layer, datatype = (int(part) for part in args.add.split("/"))
    box = db.DBox(*(float(value) for value in args.box.split(",")))
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"edit_gds: box {box} added on {layer}/{datatype}")

layout.write(args.target)
