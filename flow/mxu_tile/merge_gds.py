# ==============================================================================
# merge_gds.py  -  final DEF and cell layouts to one GDS
# ==============================================================================

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Run as: python merge_gds.py DEF GDS TOP LYT LEF... -- CELL_GDS...
arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file, top, technology_file = arguments[:4]
lef_files = [os.path.abspath(name) for name in arguments[4:split]]
cell_gds_files = [os.path.abspath(name) for name in arguments[split + 1:]]

# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
# The platform's technology gives the layer map and the LEF/DEF options. Its
# own LEF list is relative to where the flow runs, so the LEF files are named
# here in full, or the vias would be lost with a warning only.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells come as instances of the kit's own layouts. A memory has no layout,
# so it stays an empty cell and is judged as a black box by its LEF pins.
config.macro_layout_files = cell_gds_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if not layout.has_cell(top):
    sys.exit(f"merge_gds: {def_file} has no cell {top}")
top_cell = layout.cell(top)
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top_cell.cell_index() and cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    sys.exit(f"merge_gds: no layout for {', '.join(unexpected[:5])}")
print(f"merge_gds: {len(list(top_cell.each_inst()))} instances; empty memories: {', '.join(empty)}")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(gds_file, save)
print(f"merge_gds: wrote {gds_file}")
