# Stream a routed DEF to GDS with the cells' own layouts and the hardened blocks' GDS, run as
# klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..."
#   -rd blocks="..." -rd out=GDS -rd top=NAME
import re
import sys

import pya

# Cells that the kit ships without a layout; signoff takes them as black boxes.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)_")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology's LEF paths count from the DEF's folder, so every LEF is named here in full,
# or the vias of the wires would be lost.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {globals()['def']} has no cell {top}")

# The DEF reader fills each cell with its LEF abstract; the GDS files replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    print(f"merge_gds: reading {path}")
    layout.read(path)

errors = 0


def copy_block(path):
    """Fill the block's empty cell from its own GDS, sharing the library cells already read."""
    global errors
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        print(f"merge_gds: {block_top.name} of {path} is placed nowhere in {top}")
        errors += 1
        return
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapping = {block_top.cell_index(): target.cell_index()}
    filled = [block_top.cell_index()]
    for index in block_top.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is None:
            mapping[index] = layout.add_cell(cell.name)
            filled.append(index)
            continue
        # A shared name must be the same layout, or the block's copy would be lost.
        if existing.bbox() != cell.bbox():
            print(f"merge_gds: {cell.name} of {path} differs from the one already read")
            errors += 1
        mapping[index] = existing.cell_index()
    for source in filled:
        cell = block.cell(source)
        out_cell = layout.cell(mapping[source])
        for index, layer in layers.items():
            out_cell.shapes(layer).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            out_cell.insert(array)
    place_block(target)
    print(f"merge_gds: {block_top.name} from {path}, {len(filled) - 1} cells of its own")


# The DEF reader gives a block's mirrored instances no offset for its height, so the copies of a
# block are placed again from the DEF's own components and the LEF's size.
ORIENTATIONS = {"N": (pya.DTrans.R0, 0, 0), "S": (pya.DTrans.R180, 1, 1),
                "FN": (pya.DTrans.M90, 1, 0), "FS": (pya.DTrans.M0, 0, 1)}


def place_block(target):
    global errors
    size = None
    for lef in lefs.split():
        match = re.search(rf"MACRO {target.name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    text = open(globals()["def"]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = re.findall(rf"-\s+\S+\s+{target.name}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if size is None or not places:
        print(f"merge_gds: no size or no placement of {target.name}")
        errors += 1
        return
    for inst in [inst for inst in top_cell.each_inst() if inst.cell_index == target.cell_index()]:
        inst.delete()
    width, height = size
    for x, y, orient in places:
        if orient not in ORIENTATIONS:
            print(f"merge_gds: {target.name} placed {orient}, which this script does not place")
            errors += 1
            continue
        rotation, right, up = ORIENTATIONS[orient]
        shift = pya.DVector(int(x) / units + right * width, int(y) / units + up * height)
        top_cell.insert(pya.DCellInstArray(target.cell_index(), pya.DTrans(rotation, shift)))


for path in globals().get("blocks", "").split():
    copy_block(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

for cell in merged.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, no GDS written")

# No write time in the header, so that the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
