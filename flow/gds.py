"""Stream the routed DEF to GDS with the kit's cell layouts.

Usage: klayout -zz -r flow/gds.py -rd def_file=FINAL.def -rd out_file=FINAL.gds
"""
import os
import pathlib
import sys

import pya

TOP = "viana_tsc"
PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]
CELL_GDS = [
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]

# the kit ships no layout for these macros: they stay empty cells, black boxes with their LEF pins
BLACK_BOXES = {"fakeram_256x64", "fakeram_256x128"}


def main():
    def_file = pathlib.Path(def_file_arg).resolve()
    out_file = pathlib.Path(out_file_arg).resolve()

    # the technology file's LEF paths count from the DEF's folder, so they are given here in full
    technology = pya.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(PLATFORM / "lef" / name) for name in LEFS]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(str(def_file), options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds.py: {def_file} has no cell {TOP}")

    # cells keep only their place from the DEF; their drawing comes from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in CELL_GDS:
        layout.read(str(PLATFORM / "gds" / name))

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(top)

    missing = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in BLACK_BOXES)
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    strays = sorted(cell.name for cell in merged.each_cell() if cell.name != TOP and cell.parent_cells() == 0)
    if strays:
        sys.exit(f"gds.py: cells outside the top: {', '.join(strays[:10])}")

    out_file.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(out_file))
    print(f"gds.py: {out_file}, {sum(1 for _ in merged.each_cell())} cells")


def_file_arg = globals().get("def_file")
out_file_arg = globals().get("out_file")
if not def_file_arg or not out_file_arg:
    sys.exit("gds.py: give -rd def_file=DEF -rd out_file=GDS")
main()
