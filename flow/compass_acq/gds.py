"""Stream the routed top to GDS with the layouts of the cells, the capture RAMs and the partition."""

import os
import re
import sys

import klayout.db as db

def_file, gds_file, top, partition_lef, partition_gds = sys.argv[1:6]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
                    os.path.abspath(partition_lef)]
# Every macro takes its drawn layout, the partition its routed GDS.
lefdef.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
                             os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
                             os.path.abspath(partition_gds)]
lefdef.macro_resolution_mode = 2
lefdef.map_file = os.path.join(platform, "sg13g2.map")

layout = db.Layout()
layout.read(def_file, options)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# A cell with no shapes is a master that no GDS supplied. The SRAMs' GDS hold a
# few bit-cell frames that are empty by design.
hollow = re.compile(r"RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [c.name for c in layout.each_cell()
         if c.cell_index() != cell.cell_index() and c.bbox().empty() and not hollow.fullmatch(c.name)]
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

# Cells that two GDS files share (the RAMs' common cells, the partition's own
# copies of the standard cells) arrive twice, the second under a new name. Each
# copy must equal the first, which then takes all its instances.
def signature(target):
    layers = tuple((index, target.shapes(index).size()) for index in layout.layer_indexes())
    children = tuple(sorted(layout.cell(child).name.split("$")[0] for child in target.each_child_cell()))
    return target.bbox(), layers, children


merged = 0
for copy in [c for c in layout.each_cell() if "$" in c.name]:
    original = layout.cell(copy.name.split("$")[0])
    if original is None or signature(original) != signature(copy):
        sys.exit(f"{copy.name} differs from the cell of that name")
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == copy.cell_index():
                instance.cell_index = original.cell_index()
    merged += 1
for copy in [c for c in layout.each_cell() if "$" in c.name]:
    copy.prune_cell()
if layout.cell("subarray_corr") is None or layout.cell("subarray_corr").bbox().empty():
    sys.exit("the partition has no layout")

for other in layout.top_cells():
    if other.cell_index() != cell.cell_index():
        other.delete()

# PINS AND LABELS
# Sign-off reads pin shapes on datatype 2 and net labels on datatype 25 of each
# metal. Labels that land anywhere else are moved there.
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
moved = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer in metals and info.datatype not in (0, 2, 25):
        texts = [shape for shape in cell.shapes(index).each() if shape.is_text()]
        target = layout.layer(info.layer, 25)
        for shape in texts:
            cell.shapes(target).insert(shape.text)
            cell.shapes(index).erase(shape)
            moved += 1

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"GDS {gds_file}: top {top}, {layout.cells()} cells, {merged} shared cells merged, {moved} labels moved")
for number, name in metals.items():
    index = layout.find_layer(number, 2)
    labels = layout.find_layer(number, 25)
    shapes = 0 if index is None else cell.shapes(index).size()
    texts = 0 if labels is None else cell.shapes(labels).size()
    if shapes or texts:
        print(f"GDS pins {name}: {shapes} pin shapes, {texts} labels")
