# ============================================================================
# gds.py : merge the routed DEF with the cell layouts
# ============================================================================

import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
empty_allowed = os.environ.get("GDS_ALLOW_EMPTY", "fake*")

# ---------------------------------------------------------------- read the DEF
# The technology gives the layer map; LEF paths are given in full, because
# the technology file names them relative to the DEF's folder.
technology = pya.Technology.create_technology("asap7")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------- cell layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ---------------------------------------------------------------- empty cells
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not fnmatch.fnmatchcase(cell.name, empty_allowed):
        empty.append(cell.name)
if empty:
    print("GDS-FAIL: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(out_file)
print("GDS: wrote %s with top %s" % (out_file, top.name))
