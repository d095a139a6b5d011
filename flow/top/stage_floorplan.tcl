# ---------------------------------------------------------------------------
# stage_floorplan.tcl
# Engine floorplan stage from the synthesized netlist
# ---------------------------------------------------------------------------

source flow/load.tcl

source flow/top/floorplan.tcl
source flow/top/gate_copies.tcl

save_stage
