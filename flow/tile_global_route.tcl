# ---------------------------------------------------------------------------
# tile_global_route.tcl
# Global routing and repair on the routed estimates
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/report.tcl
source flow/tree_report.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(TILE_CLOCK_WIRE_LAYER)

# Capacity kept back on every signal layer for the detailed router's
# own detours around pins and vias
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(TILE_ROUTE_ADJUSTMENT)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Without -allow_congestion an overflow stops the stage
global_route -congestion_report_file $reports/$stage.congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)

# Delay cells for hold repair alone, as behind the tree
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

detailed_placement
check_placement

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/$stage.antenna.txt]

estimate_parasitics -global_routing
report_stage
report_tree {slow fast}

# An overflow would have stopped the stage
set summary [open $reports/$stage.summary.txt a]
puts $summary [format "%-24s %d" overflow 0]
puts $summary [format "%-24s %d" antenna_violations $antennas]
close $summary

save_stage
