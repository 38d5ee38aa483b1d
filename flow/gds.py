# ============================================================================
# gds.py : stream the routed DEF with the kit's cell layouts
# ============================================================================
import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only, so every LEF
# is given here by its full path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ----------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The SRAMs' bit-cell kit leaves a few leaf cells empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
for error in errors:
    print(f"ERROR {error}")
if errors:
    sys.exit(1)

# The GDS header's library and structure dates are written as zero, not as
# the time of the run, so that two builds of one layout give equal
# checksums (review row R18)
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(output + ".tmp.gds", save_options)
os.replace(output + ".tmp.gds", output)
print(f"{output}: {result.cells()} cells")
