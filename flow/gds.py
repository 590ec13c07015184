import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# absolute LEF paths, so that the vias are found wherever the DEF lies
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views come from the kit's GDS, the DEF gives placement, wires and vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# a hardened block comes from its own GDS. Read into the layout with its cells overwriting those of the same name,
# it replaces the block's abstract with its full hierarchy; its kit cells are the kit's own. A shape-only copy
# through a cell mapping dropped the block's instances of cells that the layout already held (its standard cells).
for path in (blocks if "blocks" in globals() else "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: ERROR: {path} has a database unit of {block_layout.dbu}, the layout {layout.dbu}")
    name = block_layout.top_cell().name
    instances = block_layout.top_cell().child_instances()
    if layout.cell(name) is None:
        sys.exit(f"gds: ERROR: the DEF places no {name}, the top cell of {path}")
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, block_options)
    merged = layout.cell(name).child_instances()
    if merged != instances:
        sys.exit(f"gds: ERROR: {name} holds {merged} instances after the merge, {path} {instances}")
    print(f"gds: {name} taken from {path}, {merged} instances")

final = pya.Layout()
final.dbu = layout.dbu
top_cell = final.create_cell(top)
top_cell.copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in final.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"gds: {out} written, {sum(1 for _ in final.each_cell())} cells")
