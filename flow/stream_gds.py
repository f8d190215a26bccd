# ============================================================================
# stream_gds.py    Routed DEF to GDS with the cells' own layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# The reader finds LEF files from the DEF's folder unless their paths are whole
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Vias are drawn from the technology LEF. Each cell that the DEF places is
# drawn from its LEF until its own layout overwrites it, so a cell that no
# layout holds keeps only its pins. A block's layout brings its cells along,
# which overwrite the kit's with the same.
placed = {layout.cell(index).name for index in top.called_cells()}
placed = {name for name in placed if not name.startswith("VIA_")}
replaced = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    library = db.Layout()
    library.read(path)
    replaced |= placed & {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# The libraries bring every cell of the kit, and those that the design does
# not place go.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

missing = sorted(placed - replaced - set(args.empty))
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# A cell without layout is written empty, as a black box. Drawn from its LEF
# it would hold the abstract's pins and obstructions, which sign-off then
# judges as the design's own metal.
emptied = []
for name in args.empty:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        emptied.append(name)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

layout.write(args.out)
print(f"{args.out}: {len(replaced)} cells from their layouts, "
      f"{len(placed) - len(replaced) - len(emptied)} kept from LEF, "
      f"{len(emptied)} written empty, top cell {top.name}")
