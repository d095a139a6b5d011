# ---------------------------------------------------------------------------
# stage_route.tcl
# Engine fillers, detailed routing and the routed checks
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/report.tcl
source flow/tree_report.tcl
source flow/top/queries.tcl
source flow/top/figures.tcl
source flow/top/clock_figures.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------

# Fillers and decaps go in ahead of the router, which then keeps its wires
# clear of the decaps' M1
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/$stage.drc.txt -verbose 1

# The router's report holds one entry for each marker left
set markers 0
if {[file exists $reports/$stage.drc.txt]} {
  set file [open $reports/$stage.drc.txt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

set antennas [check_antennas -report_file $reports/$stage.antenna.txt]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Rows share their wells with the rows above and below, so each cell needs
# a tap within reach in its own row or in the neighbour on each side. The
# macros cut the rows, and each piece of a row ends in a tap.
set reach [expr {round($::env(TOP_TAP_REACH) * $dbu)}]
set rows  [$block getRows]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $core_bottom) / $row_height}]
  lappend taps($row) [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc tap_near {row x} {
  if {![info exists ::taps($row)]} {
    return 0
  }
  foreach tap $::taps($row) {
    if {abs($tap - $x) <= $::reach} {
      return 1
    }
  }
  return 0
}

set far_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] - $core_bottom) / $row_height}]
  set below [expr {[tap_near $row $x] || [tap_near [expr {$row - 1}] $x]}]
  set above [expr {[tap_near $row $x] || [tap_near [expr {$row + 1}] $x]}]
  if {!$below || !$above} {
    incr far_cells
    puts "[$inst getName] lies beyond $::env(TOP_TAP_REACH) um of a tap"
  }
}

# Every site of every row must be taken, by a cell, a tap or a filler
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_sites  0
foreach row $rows {
  incr row_sites [expr {[[$row getBBox] dx] / $site_width}]
}
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_sites [expr {[$master getWidth] / $site_width}]
}
set free_sites [expr {$row_sites - $cell_sites}]

# A failed route leaves its DEF for a look, and no database
if {$markers || $antennas || $far_cells || $free_sites} {
  write_def $stage_dir/$stage.failed.def
  error "routed checks: $markers router markers, $antennas antenna violations, $far_cells cells beyond taps, $free_sites free sites"
}

# ---------------------------------------------------------------------------
# Database, then extracted timing
# ---------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$stage.spef
read_spef  $stage_dir/$stage.spef
report_stage
report_tree {}
report_engine_clocks {slow fast}
top_figures

set summary [open $reports/$stage.summary.txt a]
puts $summary [format "%-28s %d" router_markers     $markers]
puts $summary [format "%-28s %d" antenna_violations $antennas]
puts $summary [format "%-28s %d" cells_beyond_taps  $far_cells]
puts $summary [format "%-28s %d" free_sites         $free_sites]
close $summary
