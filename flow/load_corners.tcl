# ---------------------------------------------------------------------------
# load_corners.tcl
# Stage database at the slow and fast corners
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set stage     $::env(STAGE)
set input     $::env(STAGE_INPUT)
set reports   $stage_dir/reports

# Liberty: setup is repaired at the slow corner and hold at the fast one
define_corners slow fast
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}

read_db $stage_dir/$input

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints' helper finds once this is set
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Writes the stage's database and DEF
proc save_stage {} {
  write_db  $::stage_dir/$::stage.odb.new
  write_def $::stage_dir/$::stage.def
  file rename -force $::stage_dir/$::stage.odb.new $::stage_dir/$::stage.odb
}
