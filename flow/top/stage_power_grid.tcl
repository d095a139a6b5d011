# ---------------------------------------------------------------------------
# stage_power_grid.tcl
# Engine power grid stage and its checks
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/top/queries.tcl

# The scan swap replaced the fenced flops, so they rejoin their fences
# before placement, and the reset synchronizer is fixed in its own
puts "fences: [top_fence_rejoin [ord::get_db_block]] registers rejoined"
puts "fences: [top_lock_reset_sync [ord::get_db_block]] reset synchronizer registers fixed"

source flow/top/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
