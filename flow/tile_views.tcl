# ---------------------------------------------------------------------------
# tile_views.tcl
# Timing view and parasitics at one corner
# ---------------------------------------------------------------------------

# Make passes constraints without the driving cell here. The timing model
# would count that cell into every arc, while the engine drives the tile's
# ports with cells of its own.
set ::clock_tree_built 1
source flow/load.tcl

set name $::env(DESIGN)_$::env(VIEW_CORNER)

# The kit has one set of extraction rules, so both corners' files hold the
# same parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$name.spef
read_spef $stage_dir/$name.spef

write_timing_model -library_name $name -cell_name $::env(DESIGN) $stage_dir/$name.lib

report_checks -path_delay min_max -format end -group_path_count 20 -digits 1 \
  > $reports/$stage.ends.txt
report_clock_latency -digits 1 > $reports/$stage.clock.txt
