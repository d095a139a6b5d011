# ---------------------------------------------------------------------------
# eco.tcl
# Timing repair of a routed database in every mode
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set stage     $::env(STAGE)
set input     $::env(STAGE_INPUT)
set reports   $stage_dir/reports
set rules     $::env(PLATFORM_DIR)/rcx_patterns.rules

# Both corners' Liberty in one session: each scene takes its delays from
# the files it names
foreach lib [concat $::env(CORNER_LIBS) $::env(FAST_CORNER_LIBS)] {
  read_liberty $lib
}
read_db $stage_dir/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

set corner_libs [dict create fast $::env(FAST_CORNER_LIBS) slow $::env(CORNER_LIBS)]
set scenes {}

# ===========================================================================
# Procedures
# ===========================================================================

# Extracts the routed wires once for each corner and gives each scene its
# corner's file. The kit has one set of rules, so both files hold the same
# parasitics.
proc extract_corners {} {
  foreach corner [dict keys $::corner_libs] {
    extract_parasitics -ext_model_file $::rules
    write_spef $::stage_dir/${::stage}_$corner.spef
  }
  dict for {scene corner} $::scenes {
    read_spef -corner $scene $::stage_dir/${::stage}_$corner.spef
  }
  if {[info exists ::case_scene] && $::case_scene ne ""} {
    read_spef -corner $::case_scene $::stage_dir/${::stage}_slow.spef
  }
}

proc violations {text} {
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# {scene {figure value}}: worst slack and failing ends of setup and hold,
# and slew, capacitance and fanout violations, in each scene
proc tally {} {
  set figures {}
  set hold_limit [expr {$::env(ECO_HOLD_GUARD) - 1e-3}]
  foreach scene [dict keys $::scenes] {
    set setup_ends [find_timing_paths -path_delay max -scenes $scene -slack_max -1e-3 \
                      -group_path_count 1000000 -endpoint_path_count 1]
    set hold_ends  [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_limit \
                      -group_path_count 1000000 -endpoint_path_count 1]
    dict set figures $scene setup_ps   [worst_slack -max -scene $scene]
    dict set figures $scene setup_ends [llength $setup_ends]
    dict set figures $scene hold_ps    [worst_slack -min -scene $scene]
    dict set figures $scene hold_ends  [llength $hold_ends]
    foreach {name check} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
      with_output_to_variable text [list report_check_types -violators $check -scenes $scene]
      dict set figures $scene $name [violations $text]
    }
  }
  return $figures
}

proc tally_sum {figures names} {
  set count 0
  dict for {scene values} $figures {
    foreach name $names {
      incr count [dict get $values $name]
    }
  }
  return $count
}

proc failures {figures} {
  return [tally_sum $figures {setup_ends hold_ends slew cap fanout}]
}

proc write_tally {file title figures} {
  puts $file ""
  puts $file [format "%-14s %10s %10s %10s %10s %8s %8s %8s" $title \
    setup_ps setup_ends hold_ps hold_ends slew cap fanout]
  dict for {scene values} $figures {
    puts $file [format "%-14s %10.1f %10d %10.1f %10d %8d %8d %8d" $scene \
      {*}[lmap name {setup_ps setup_ends hold_ps hold_ends slew cap fanout} {
        dict get $values $name
      }]]
  }
}

proc write_ends {file} {
  file delete $file
  foreach scene [dict keys $::scenes] {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 20 \
      -digits 1 >> $file
  }
}

# Pins and placement of each signal net, to find the nets that the repair
# touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Nets named in a router message, by their own name or by one of their pins
proc nets_in {message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$::block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$::block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# ===========================================================================
# Timing before
# ===========================================================================

extract_corners

# Scenes of the fast corner come first. The port budgets count from a
# register that the constraints pick over the scenes already made, and
# with the fast corner alone that is the register sign-off picks for hold,
# which it times one corner at a time.
set ::clock_tree_built 1
foreach corner [dict keys $corner_libs] {
  foreach {mode sdc} $::env(ECO_MODES) {
    set scene ${mode}_$corner
    dict set scenes $scene $corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $corner_libs $corner]
    read_spef -corner $scene $stage_dir/${stage}_$corner.spef
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $scene $sdc
  }
}

# Nets that case analysis holds constant (the scan enable and test mode
# trees) get no slew in the mode scenes, so the repairs leave them alone,
# while sign-off holds their slew to the limits all the same. Where a level
# asks, a scene of the slow corner without case analysis counts them,
# against a limit that may stand under the kit's for the difference
# between this stage's extraction and sign-off's.
set case_scene {}
if {[info exists ::env(ECO_CASE_SLEW)] && $::env(ECO_CASE_SLEW) ne ""} {
  set case_scene case_slow
  set_mode $case_scene
  define_scene $case_scene -mode $case_scene -liberty [dict get $corner_libs slow]
  read_spef -corner $case_scene $stage_dir/${stage}_slow.spef
  set ::env(SIGNOFF_MODE) [lindex $::env(ECO_MODES) 0]
  read_sdc -mode $case_scene [lindex $::env(ECO_MODES) 1]
  unset_case_analysis [all_inputs]
  set_max_transition $::env(ECO_CASE_SLEW) [current_design]
}

# Pins over their slew limit in the scene without case analysis
proc case_slew_pins {} {
  if {$::case_scene eq ""} {
    return {}
  }
  with_output_to_variable text \
    [list report_check_types -violators -max_slew -scenes $::case_scene]
  return [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text]
}

set before [tally]
set case_before {}
foreach {match pin} [case_slew_pins] {
  lappend case_before $pin
}
write_ends $reports/$stage.before_ends.txt

# ===========================================================================
# Clean layout
# ===========================================================================

# Nothing fails: the routed database and DEF are taken over as they are
if {![failures $before] && ![llength $case_before]} {
  set report [open $reports/$stage.txt w]
  puts $report [format "%-24s %s" stage   $stage]
  puts $report [format "%-24s %s" outcome "repaired nothing, layout unchanged"]
  foreach name {cells_added cells_resized cells_removed nets_rerouted} {
    puts $report [format "%-24s %d" $name 0]
  }
  write_tally $report before $before
  close $report

  # A copy keeps its source's date, which make would take for out of date
  file copy -force $stage_dir/[file rootname $input].def $stage_dir/$stage.def
  file copy -force $stage_dir/$input $stage_dir/$stage.odb.new
  foreach file [list $stage_dir/$stage.def $stage_dir/$stage.odb.new] {
    file mtime $file [clock seconds]
  }
  file rename -force $stage_dir/$stage.odb.new $stage_dir/$stage.odb
  exit
}

# ===========================================================================
# Repair
# ===========================================================================

set masters_before [cell_masters]
set pins_before    [net_pins]

remove_fillers
set_global_routing_layer_adjustment $::env(PLACE_SIGNAL_LAYERS) $::env(ECO_ROUTE_ADJUSTMENT)
global_route -start_incremental

# Sizing and buffering only, with every placed cell left where it stands.
# Each repair runs only where its checks fail, and hold is judged again
# after the setup repair, which can take hold slack.
if {[tally_sum $before {slew cap fanout}]} {
  repair_design
}
if {[tally_sum $before setup_ends]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal {*}$::env(ECO_KEEP_PLACEMENT)
}
if {[tally_sum [tally] hold_ends]} {
  unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_KEEP_PLACEMENT)
  set_dont_use $::env(DONT_USE)
}

# Drivers of the failing constant nets step up to the next stronger cell of
# their kind and flavour until the scene without case analysis passes
set case_steps 0
for {set round 0} {$round < 4 && [llength [case_slew_pins]]} {incr round} {
  set drivers {}
  foreach {match pin} [case_slew_pins] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && $inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind drive flavour]} {
      continue
    }
    foreach size {3 4f 5 6f 8 10 12f 16f} {
      set stronger [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$flavour]
      if {$stronger ne "NULL" && [string trimright $size f] > $drive} {
        $inst swapMaster $stronger
        incr case_steps
        break
      }
    }
  }
}

# Unchanged cells are locked, so that only new and resized cells move
set masters_after [cell_masters]
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [dict get $masters_after $name]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Route the touched nets
# ---------------------------------------------------------------------------

set added   0
set resized 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
set removed 0
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    incr removed
  }
}

set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# An ECO's route can stop on a pin without an access point (DRT-1231) on
# a net that was not touched. That net's wires are destroyed too, and the
# route is run again.
set rerouted [llength $touched]
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $reports/$stage.drc.txt -verbose 1} message]} {
    break
  }
  set stuck [nets_in $message]
  if {$round == 3 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
    error $message
  }
  foreach net $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}

# ===========================================================================
# Routed checks, as in the route stage
# ===========================================================================

set markers 0
if {[file exists $reports/$stage.drc.txt]} {
  set file [open $reports/$stage.drc.txt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

set antennas [check_antennas -report_file $reports/$stage.antenna.txt]

# Each cell needs a tap within reach in its own row or in the neighbour on
# each side, since rows share their wells
set reach [expr {round($::env(ECO_TAP_REACH) * $dbu)}]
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
    puts "[$inst getName] lies beyond $::env(ECO_TAP_REACH) um of a tap"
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

if {$markers || $antennas || $far_cells || $free_sites} {
  write_def $stage_dir/$stage.failed.def
  error "routed checks: $markers router markers, $antennas antenna violations, $far_cells cells beyond taps, $free_sites free sites"
}

# ===========================================================================
# Database, then timing after
# ===========================================================================

# The database is written ahead of extraction, which drops the router's
# patches
write_db  $stage_dir/$stage.odb.new
write_def $stage_dir/$stage.def

extract_corners
set after [tally]
write_ends $reports/$stage.after_ends.txt
set case_after {}
foreach {match pin} [case_slew_pins] {
  lappend case_after $pin
}

set report [open $reports/$stage.txt w]
puts $report [format "%-24s %s" stage   $stage]
puts $report [format "%-24s %s" outcome "repaired, layout changed"]
puts $report [format "%-24s %d" cells_added        $added]
puts $report [format "%-24s %d" cells_resized      $resized]
puts $report [format "%-24s %d" cells_removed      $removed]
puts $report [format "%-24s %d" nets_rerouted      $rerouted]
puts $report [format "%-24s %d" router_markers     $markers]
puts $report [format "%-24s %d" antenna_violations $antennas]
puts $report [format "%-24s %d" cells_beyond_taps  $far_cells]
puts $report [format "%-24s %d" free_sites         $free_sites]
if {$case_scene ne ""} {
  puts $report [format "%-24s %d before, %d after, %d drivers stepped up" constant_net_slew \
    [llength $case_before] [llength $case_after] $case_steps]
}
write_tally $report before $before
write_tally $report after  $after
close $report

# What still fails leaves the DEF for a look, and no database
if {[failures $after] || [llength $case_after]} {
  file rename -force $stage_dir/$stage.def $stage_dir/$stage.failed.def
  file delete $stage_dir/$stage.odb.new
  error "[expr {[failures $after] + [llength $case_after]}] violations remain after the repair, see $reports/$stage.txt"
}
file rename -force $stage_dir/$stage.odb.new $stage_dir/$stage.odb
