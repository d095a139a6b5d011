# ---------------------------------------------------------------------------
# load.tcl
# Reads a stage's input and the kit for layout
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set stage     $::env(STAGE)
set input     $::env(STAGE_INPUT)
set reports   $stage_dir/reports

# Liberty
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# The first stage links the netlist, the others read the previous database
if {[file extension $input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEF) {
    read_lef $lef
  }
  read_verilog $stage_dir/$input
  link_design $::env(DESIGN)
} else {
  read_db $stage_dir/$input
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
