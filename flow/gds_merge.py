# ============================================================================
# gds_merge.py : GDS of the routed block, with the cells' layouts
# ============================================================================
#
# klayout -zz -r flow/gds_merge.py -rd platform=DIR -rd def_file=FILE -rd gds_file=FILE

import glob
import os

import klayout.db as db

platform = os.path.abspath(platform)
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are replaced here by full paths, or the signal vias
# would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
]
lefdef.read_lef_with_def = False

# The standard cells take their drawn layouts, and stay instances of them
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs have no drawn layout. Their cells are left empty, so that their
# LEF obstructions do not enter the stream as metal.
empty = []
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
        empty.append(cell.name)

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(cell_layouts)} cell libraries, empty SRAM cells {sorted(set(empty))}")
