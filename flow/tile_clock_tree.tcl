# ---------------------------------------------------------------------------
# tile_clock_tree.tcl
# Tile clock tree, setup and hold repair
# ---------------------------------------------------------------------------

source flow/load_corners.tcl
source flow/report.tcl
source flow/tree_report.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, where the tree is
# routed on M4 to M6. Taking M5's values keeps the tree from being
# buffered for wire that it will not have.
set_wire_rc -clock -layer $::env(TILE_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# One tree from the north clk pin. The thirteen clock gates and the lock-up
# latches are balanced against the free-running registers, and the skew is
# held to the tile's share by the layout tool's own bound.
clock_tree_synthesis \
  -root_buf $::env(TILE_CLOCK_ROOT_CELL) \
  -buf_list $::env(TILE_CLOCK_CELLS) \
  {*}$::env(TILE_CLOCK_BOUNDS)

report_cts -out_file $reports/$stage.cts.txt

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)

# Hold at the fast corner. The kit's delay cells are barred with the other
# weak cells and are freed for hold repair alone: at the same margin they
# took the hold buffers from 6.0% to 3.7% of the cell area.
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage
report_tree {slow fast}

save_stage
