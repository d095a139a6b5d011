# ---------------------------------------------------------------------------
# global_place.tcl
# Timing- and routability-driven global placement
# ---------------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $reports/$stage.slack.txt
report_tns -max        >> $reports/$stage.slack.txt

save_stage
