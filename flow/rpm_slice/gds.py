# Stream the slice's final DEF to GDS, with the cells' own layouts placed as instances
#
# Run as: klayout -zz -r flow/rpm_slice/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME
# with PLATFORM_DIR set.

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]
# The kit ships no layout for its SRAM models, so they stay empty cells, which sign-off takes as
# black boxes. Any other cell without a layout is an error.
without_layout = re.compile(r"fakeram_\w+$")

# The LEF files are named here with full paths, because the technology file counts its own from the
# DEF's folder and the vias would be lost without a warning that stops the run.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# Cells from LEF are emptied and filled again from the library layouts by name. Vias that the DEF
# reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the slice's own tree goes out, not the rest of the libraries.
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top)
out_top.copy_tree(top_cell)

errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if without_layout.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# No write time in the header, so that the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
out.write(gds_file, options)
print(f"gds: wrote {gds_file}, {out.cells()} cells")
