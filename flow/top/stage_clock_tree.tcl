# ---------------------------------------------------------------------------
# stage_clock_tree.tcl
# Engine clock structure, setup and hold repair
# ---------------------------------------------------------------------------

source flow/load_corners.tcl
source flow/report.tcl
source flow/tree_report.tcl
source flow/top/queries.tcl
source flow/top/figures.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, where the trees are
# routed on M5 and M6 with 19 and 12 ohm/um
set_wire_rc -clock -layers $::env(TOP_CLOCK_WIRE_LAYERS)

# Estimates follow the extraction rules. By the platform's wire values
# alone the engine's tree came out 45 ps slower than extracted, and the
# tiles' path 25 ps, which undid the match between them.
if {$::env(TOP_ESTIMATE_RULES) ne ""} {
  {*}$::env(TOP_ESTIMATE_RULES)
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock structure
# ---------------------------------------------------------------------------

source flow/top/clock.tcl

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Hold at the fast corner. The kit's delay cells are freed for hold repair
# alone, as in the tile.
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage
report_tree {}
report_engine_clocks {slow fast}
top_figures

save_stage
