# ---------------------------------------------------------------------------
# gds_merge.py
# GDS of a routed DEF with the kit's cell layouts
# ---------------------------------------------------------------------------

import os

import klayout.db as db


# KLayout ends with exit code 0 on SystemExit, so faults raise an error
def fail(message):
    raise RuntimeError(message)


# Settings, given by klayout -rd
missing = {"merge_def", "merge_gds", "merge_tech", "merge_lefs", "merge_cells"} - set(globals())
if missing:
    fail(f"no value for {', '.join(sorted(missing))}")

# Reader settings and layer map of the platform's technology. Its own LEF
# paths count from the DEF's folder, which would lose the signal vias, so
# the LEFs are given here by full path.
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

# Each placed master takes its layout from the kit's GDS and keeps its
# name, so the merged file places the cells as instances. The reader draws
# the DEF's via cells itself, and these stay as they are.
masters = set()
for path in lefs:
    with open(path) as lef:
        masters |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters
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

if placed - filled:
    fail(f"no layout for {', '.join(sorted(placed - filled))}")

# No time stamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(merge_gds, save)
print(f"gds_merge.py: {merge_gds} with {len(filled)} cells under {top.name}")
