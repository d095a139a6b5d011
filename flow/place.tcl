# ---------------------------------------------------------------------------
# place.tcl
# Port buffers, repair and detailed placement
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/report.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, beside its pin
buffer_ports

# Slew, load and fanout, then setup at the slow corner
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage
