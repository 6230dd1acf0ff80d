import sys

import pya

lefs = lefs.split()
cell_gds = gds.split()

# The map file puts wires and pins on drawing (0), pins again on pin (2) and
# port names as text on label (25), which the sign-off decks read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(routed, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"merge: {top} is not in the DEF")

# cells from the kit's GDS
for path in cell_gds:
    layout.read(path)

missing = sorted(layout.cell(index).name for index in design.called_cells() if layout.cell(index).is_ghost_cell())
if missing:
    sys.exit(f"merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)
merged.write(out)

pins = 0
labels = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    shapes = merged.cell(top).shapes(index)
    if info.datatype == 2:
        pins += shapes.size()
    if info.datatype == 25:
        labels += sum(1 for _ in shapes.each(pya.Shapes.STexts))
print(f"merge: {out} with {len(cell_gds)} cell libraries, {pins} pin shapes and {labels} pin labels in {top}")
