# ----------------------------------------------------------------------------
# stream_gds.py   GDS of a routed DEF with the kit's cells
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=... -rd gds_file=...
#         -rd top_cell=... -rd empty_cells=REGEX

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# The technology file names its LEF relative to the DEF's folder, which
# loses every via when the DEF lies elsewhere, so the paths are absolute.
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x64.lef",
    "fakeregfile_32x46.lef")]
cell_gds_files = [os.path.join(gds_dir, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"stream_gds: no cell {top_cell} in {def_file}")

# Cell views from the LEF are emptied and filled from the kit's GDS;
# the via cells that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds_files:
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_cell)
output_top.copy_tree(top)

# Only the macros without layout may stay empty; they are black boxes
allowed = re.compile(empty_cells)
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top_cell and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
print(f"stream_gds: {vias} via cells, {errors} errors")
if vias == 0:
    print("stream_gds: ERROR no via cells; the LEF vias were not found")
    errors += 1
if errors:
    sys.exit(1)
output.write(gds_file)
print(f"stream_gds: wrote {gds_file}")
