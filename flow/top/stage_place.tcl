# ---------------------------------------------------------------------------
# stage_place.tcl
# Engine repair, detailed placement and placed figures
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl
source flow/top/queries.tcl
source flow/top/figures.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
estimate_parasitics -placement

# Buffers that global placement put behind a fenced register joined its
# fence; they leave it, here and after repair
set block [ord::get_db_block]
puts "fences: [top_fence_clean $block] buffers freed"

# The reset synchronizer's registers were fixed for global placement only;
# repair may size them, and detailed placement leaves them where they are
foreach inst [top_clk_reset_sync $block] {
  $inst setPlacementStatus PLACED
}

# Timing-driven global placement buffers about 2,100 of the hops between
# tiles. A hop is one 8 um wire across the channel, which unbuffered keeps
# over 250 ps of setup slack at SS and 65 ps of hold slack at FF in the
# routed engine, so the buffers go, and the hops stay as they are.
set hop_buffers [top_hop_buffers $block]
if {[llength $hop_buffers]} {
  remove_buffers {*}$hop_buffers
}
set_dont_touch [top_hop_nets $block]

# Every port that switches gets a buffer of its own, beside its pin
buffer_ports

# Slew, load and fanout, scan_en and test_mode included, whose case
# analysis would else leave them unbuffered on thousands of pins; then setup
# at the slow corner
repair_design -case_ports
repair_timing -setup
puts "fences: [top_fence_clean $block] buffers freed"

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage
top_figures
save_stage
