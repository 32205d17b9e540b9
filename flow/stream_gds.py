import os
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
def_file, sram_lef, gds_file = sys.argv[1:4]

# TECHNOLOGY
# The platform's layer map and LEF/DEF options. Every LEF is named by its full path, because the technology file
# would look for its own LEF beside the DEF, and the vias would then be lost with only a warning. Fences and
# placement blockages are left out of the GDS.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_regions = False
config.produce_placement_blockages = False
config.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(sram_lef),
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each LEF abstract is replaced by the cell's drawn layout from the kit's GDS.
drawn = db.Layout()
for library in (os.path.join(platform_dir, "gds", "sky130_fd_sc_hd.gds"), os.path.join(sram_dir, "gds", sram + ".gds")):
    drawn.read(library)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = drawn.cell(cell.name)
    if source is None:
        if cell.name.startswith("sky130_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)[:10]))

# PIN METAL
# The DEF's pin shapes land on the pin datatype only, and the block's own wires cover them in part, so a wire of
# the top that ends on a pin could stop short of our metal. Each pin shape of the top cell is drawn as well.
pins_drawn = 0
for metal in (67, 68, 69, 70, 71, 72):
    source = layout.find_layer(metal, 16)
    if source is None:
        continue
    target = layout.layer(metal, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        pins_drawn += 1

layout.write(gds_file)
print(f"stream_gds: {replaced} cells from the kit's layouts, {pins_drawn} pin shapes drawn, top cell {top.name}, written to {gds_file}")
