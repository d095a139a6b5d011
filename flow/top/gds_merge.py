# ---------------------------------------------------------------------------
# gds_merge.py
# Engine GDS with kit cells and the tile's layout
# ---------------------------------------------------------------------------

import fnmatch
import os

import klayout.db as db


# KLayout ends with exit code 0 on SystemExit, so faults raise an error
def fail(message):
    raise RuntimeError(message)


# Settings, given by klayout -rd
needed = {"merge_def", "merge_gds", "merge_tech", "merge_lefs", "merge_cells",
          "merge_blocks", "merge_empty"}
missing = needed - set(globals())
if missing:
    fail(f"no value for {', '.join(sorted(missing))}")

# Reader settings and layer map of the platform's technology, with the LEFs
# by full path, since the technology's own count from the DEF's folder
technology = db.Technology()
technology.load(merge_tech)
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.abspath(path) for path in merge_lefs.split()]
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(merge_def, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]

masters = set()
for path in lefs:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters

# ---------------------------------------------------------------------------
# Kit cells
# ---------------------------------------------------------------------------

# Each placed kit cell takes its layout from the kit's GDS and keeps its
# name, so the merged file places the cells as instances
filled = set()
for path in merge_cells.split():
    library = db.Layout()
    library.read(path)
    if library.dbu != layout.dbu:
        fail(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    for cell in library.each_cell():
        if cell.name in placed and cell.name not in filled:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

# ---------------------------------------------------------------------------
# Hardened blocks
# ---------------------------------------------------------------------------

# A block's GDS is read into the layout, and each of its cells takes the
# place of the cell of the same name: its top cell that of the abstract,
# and its kit cells and vias those of the same layout
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in merge_blocks.split():
    library = db.Layout()
    library.read(path)
    if library.dbu != layout.dbu:
        fail(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    names = {cell.name for cell in library.top_cells()}
    if len(names) != 1 or not names <= placed:
        fail(f"{path} has top cells {', '.join(sorted(names))}, which are not one placed block")
    layout.read(path, block_options)
    filled |= names

# ---------------------------------------------------------------------------
# Cells left empty
# ---------------------------------------------------------------------------

# A macro that the kit gives no layout keeps an empty cell, so that its LEF
# pins stand for it in the checks, as for a black box
empty = {name for name in placed - filled
         if any(fnmatch.fnmatch(name, pattern) for pattern in merge_empty.split())}
for name in empty:
    layout.cell(name).clear()
if placed - filled - empty:
    fail(f"no layout for {', '.join(sorted(placed - filled - empty))}")
if len(layout.top_cells()) != 1:
    fail(f"the merged layout has {len(layout.top_cells())} top cells")

# No time stamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(merge_gds, save)
print(f"gds_merge.py: {merge_gds} with {len(filled)} cells and {len(empty)} empty under {top.name}")
