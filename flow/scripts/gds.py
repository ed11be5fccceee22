"""Stream the final DEF to GDS with the cells' own layouts merged in."""
import argparse
import json
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="kit.json from setup_kit.py")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.kit) as handle:
    kit = json.load(handle)
platform = kit["platform"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in ["R", "L", "SL"]]

# DEF reader
# The technology's layer map and reader options come from the platform's .lyt; the LEF list is
# replaced by the reduced-stack technology LEF and absolute cell paths, because the .lyt's
# relative paths would be resolved from the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [kit["tech_lef"]] + kit["cell_lefs"] + [kit["rvt_cell_lef"]] + kit["macro_lefs"]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions steer the placer only, and the layer map has no layer for
# them, so they stay out of the stream.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"GDS: top cell {args.top} not found in {args.def_file}")

# cell layouts
# Every cell that the DEF reader made from a LEF abstract is emptied and refilled from the
# cell libraries' GDS. The SRAM macros have no layout in the kit and stay as empty black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

errors = 0
macro_names = set(kit["macros"])
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in macro_names:
        print(f"GDS: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"GDS: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"GDS: {errors} errors, nothing written")

streamed.write(args.out)
print(f"GDS: {args.out} with {streamed.cells()} cells")
