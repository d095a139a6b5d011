# ---------------------------------------------------------------------------
# stage_global_route.tcl
# Engine global routing and repair on its estimates
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/report.tcl
source flow/tree_report.tcl
source flow/top/queries.tcl
source flow/top/figures.tcl
source flow/top/clock_figures.tcl
source flow/top/clock_cells.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_wire_rc -clock -layers $::env(TOP_CLOCK_WIRE_LAYERS)

# Estimates follow the extraction rules. By the platform's wire values
# alone the engine's tree came out 45 ps slower than extracted, and the
# tiles' path 25 ps, which undid the match between them.
if {$::env(TOP_ESTIMATE_RULES) ne ""} {
  {*}$::env(TOP_ESTIMATE_RULES)
}

# Capacity kept back on every signal layer for the detailed router's own
# detours around pins and vias
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(TOP_ROUTE_ADJUSTMENT)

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

# The routes of the long trunks to the west and east regions differ from
# their placement estimates, which spreads the engine's registers over
# about 50 ps, so the tree is evened out on the routed estimates
if {$::env(TOP_CLOCK_REPAIR) ne ""} {
  clock_repair $::env(TOP_CLOCK_REPAIR) [top_tiles [ord::get_db_block]] [dict create \
    advance $::env(TOP_SRAM_ADVANCE) reach $::env(TOP_SRAM_CLOCK_REACH) \
    cells $::env(TOP_CLOCK_MATCH_CELLS) window $::env(TOP_CLOCK_MATCH) \
    limit $::env(TOP_CLOCK_DELAY_LIMIT)] -global_routing
}

repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Delay cells for hold repair alone, as behind the tree
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

# Every input port that switches keeps a buffer of its own, which the
# repairs since buffer_ports have merged into the logic on a few
puts "ports: [top_buffer_inputs [ord::get_db_block] $::env(TOP_PORT_BUFFER_CELL)] input buffers put back"

detailed_placement
check_placement

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# Legalizing moves repair buffers into the channels, so setup is repaired
# once more on the routed estimates of the legal placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/$stage.antenna.txt]

estimate_parasitics -global_routing
report_stage
report_tree {}
report_engine_clocks {slow fast}
top_figures

# An overflow would have stopped the stage
set summary [open $reports/$stage.summary.txt a]
puts $summary [format "%-28s %d" overflow 0]
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary

save_stage
