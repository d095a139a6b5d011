# ---------------------------------------------------------------------------
# irq_register.tcl
# Functional ECO: registered irq on the routed engine
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set stage     $::env(STAGE)
set reports   $stage_dir/reports
set rules     $::env(PLATFORM_DIR)/rcx_patterns.rules

file mkdir $reports

foreach lib [concat $::env(CORNER_LIBS) $::env(FAST_CORNER_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

set corner_libs [dict create fast $::env(FAST_CORNER_LIBS) slow $::env(CORNER_LIBS)]
set scenes {}

# ===========================================================================
# Procedures
# ===========================================================================

proc extract_corners {} {
  foreach corner [dict keys $::corner_libs] {
    extract_parasitics -ext_model_file $::rules
    write_spef $::stage_dir/${::stage}_$corner.spef
  }
  dict for {scene corner} $::scenes {
    read_spef -corner $scene $::stage_dir/${::stage}_$corner.spef
  }
}

# {scene {figure value}}: worst slack and failing ends of setup and hold,
# and slew, capacitance and fanout violations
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
      dict set figures $scene $name [regexp -all -line {\(VIOLATED\)} $text]
    }
  }
  return $figures
}

proc failures {figures {names {setup_ends hold_ends slew cap fanout}}} {
  set count 0
  dict for {scene values} $figures {
    foreach name $names {
      incr count [dict get $values $name]
    }
  }
  return $count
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

# Slack of the paths through the new cells, in every scene
proc new_paths {file title pins} {
  puts $file ""
  puts $file "$title"
  foreach scene [dict keys $::scenes] {
    foreach pin $pins {
      foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -through $pin]
        if {![llength $paths]} continue
        puts $file [format "  %-10s %-44s %-6s %8.1f" $scene $pin $name \
          [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
      }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instance names as a netlist writes them, escaped, and as the database
# holds them
proc database_name {name} {
  set name [string trimleft [string trim $name] "\\"]
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [string match BUF* [$master getName]]
}

# The net and every copy of it behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] getName] in $::env(ECO_FILL_CELLS)} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Pins and placement of each signal net, to find the nets that a repair
# touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Room for new cells: the fill cells near each, removed in a window that
# grows until it frees three times their width. Gives the fillers' names.
proc make_room {insts} {
  set removed {}
  foreach inst $insts {
    set needed [expr {3 * [[$inst getMaster] getWidth]}]
    for {set half [expr {2 * $::dbu}]} {1} {set half [expr {$half * 2}]} {
      set window [fillers_near [center $inst] $half 2]
      set free 0
      foreach filler $window {
        incr free [[$filler getMaster] getWidth]
      }
      if {$free >= $needed || $half > 40 * $::dbu} break
    }
    foreach filler $window {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  return $removed
}

# Legalizes the given cells with every other cell locked where it stands
proc legalize {insts} {
  set status {}
  foreach inst [$::block getInsts] {
    if {$inst in $insts} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement
}

proc route_touched {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/$::stage.congestion.rpt
  detailed_route -output_drc $::reports/$::stage.drc.txt -verbose 1
}

# ===========================================================================
# Patched netlist
# ===========================================================================

# Cells of the synthesized netlist: name -> {master {pin net ...}}, and the
# driving cell of each net
set netlist_cells   {}
set netlist_drivers {}
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file

foreach statement [split [string map [list ";\n" "\x01"] $text] "\x01"] {
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
  if {[$db findMaster $master] eq "NULL"} continue
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  set name [string trim $name]
  dict set netlist_cells $name [list $master $pins]
  set mterms [[$db findMaster $master] getMTerms]
  foreach mterm $mterms {
    if {[$mterm getIoType] eq "OUTPUT" && [dict exists $pins [$mterm getName]]} {
      dict set netlist_drivers [dict get $pins [$mterm getName]] $name
    }
  }
}
unset text

# The new register, and the net that release 1.0 drove the port with
set register ""
dict for {name cell} $netlist_cells {
  if {[string match "$::env(ECO_REGISTER)\$*" [string trimleft $name "\\"]]} {
    set register $name
  }
}
if {$register eq ""} {
  error "no register $::env(ECO_REGISTER) in $::env(ECO_NETLIST)"
}
if {[$block findInst [database_name $register]] ne "NULL"} {
  error "$register is already in the start database"
}

# In release 1.0 the output port carried the kept net's function through
# port buffers. The first driver ahead of those buffers gives that net.
set port [$block findBTerm $::env(ECO_PORT)]
set port_buffer NULL
set kept_net [$port getNet]
while {[set iterm [driver_iterm $kept_net]] ne "NULL" && [is_buffer [[$iterm getInst] getMaster]]} {
  set port_buffer [$iterm getInst]
  set kept_net [[$port_buffer findITerm A] getNet]
}
if {$port_buffer eq "NULL"} {
  error "no port buffer drives $::env(ECO_PORT)"
}

# ===========================================================================
# Cells the change needs
# ===========================================================================

# A net of the patched netlist maps to the start database where it is the
# kept net, the output of a register of the same name, or the output of an
# inverter or buffer whose input maps and which the start database has on
# that net or one of its buffered copies. Every other cell in the cones of
# the new register and of the port is new.
set mapped {}
set new_cells {}

proc map_net {net} {
  if {[dict exists $::mapped $net]} {
    return [dict get $::mapped $net]
  }
  set found NULL
  if {$net eq "\\$::env(ECO_KEPT_NET)" || $net eq $::env(ECO_KEPT_NET)} {
    set found $::kept_net
  } elseif {[dict exists $::netlist_drivers $net]} {
    set name [dict get $::netlist_drivers $net]
    lassign [dict get $::netlist_cells $name] master pins
    set inst [$::block findInst [database_name $name]]
    set single [expr {[string match INV* $master] || [string match BUF* $master]}]
    if {$name ne $::register && $inst ne "NULL" && [[$inst getMaster] isSequential]} {
      dict for {pin pin_net} $pins {
        if {$pin_net eq $net} {
          set found [[$inst findITerm $pin] getNet]
        }
      }
    } elseif {$single} {
      set input [map_net [dict get $pins A]]
      if {$input ne "NULL"} {
        set found [matching_output [string range $master 0 2] $input]
      }
    }
  }
  if {$found eq "NULL" && [dict exists $::netlist_drivers $net]} {
    set name [dict get $::netlist_drivers $net]
    if {$name ni $::new_cells} {
      lappend ::new_cells $name
      dict for {pin pin_net} [lindex [dict get $::netlist_cells $name] 1] {
        if {$pin_net ne $net && $pin ni {CLK}} {
          map_net $pin_net
        }
      }
    }
  }
  dict set ::mapped $net $found
  return $found
}

# An inverter or buffer of the start database on the net or a buffered copy
# of it; of several, the output nearest the new register's anchor
proc matching_output {kind net} {
  set best NULL
  set best_distance {}
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $kind* [[$inst getMaster] getName]]} continue
      set output [driver_iterm_of $inst]
      if {$output eq "NULL"} continue
      set far [distance [center $inst] $::anchor]
      if {$best eq "NULL" || $far < $best_distance} {
        set best [$output getNet]
        set best_distance $far
      }
    }
  }
  return $best
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# New cells are placed at the middle of the kept net's driver and the port
# buffer, which sit in the register file under the port
set anchor [list [expr {([lindex [center [[driver_iterm $kept_net] getInst]] 0] + \
                         [lindex [center $port_buffer] 0]) / 2}] \
                 [expr {([lindex [center [[driver_iterm $kept_net] getInst]] 1] + \
                         [lindex [center $port_buffer] 1]) / 2}]]

lassign [dict get $netlist_cells $register] register_master register_pins
lappend new_cells $register
map_net [dict get $register_pins D]
set port_net [expr {[dict exists $netlist_drivers $::env(ECO_PORT)] ? $::env(ECO_PORT) : ""}]
if {$port_net eq ""} {
  error "no driver of $::env(ECO_PORT) in $::env(ECO_NETLIST)"
}
map_net $port_net

# Fill cells whose sites lie within the window around a point
proc fillers_near {point half_width rows} {
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_FILL_CELLS)} continue
    set box [$inst getBBox]
    if {abs([lindex [center $inst] 0] - [lindex $point 0]) <= $half_width &&
        abs([lindex [center $inst] 1] - [lindex $point 1]) <= $rows * $row_height} {
      lappend found $inst
    }
  }
  return $found
}

# The element that a scan path from a net reaches through buffers and
# inverters: a scan input pin or a scan output port
proc scan_next {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [driver_iterm_of [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return NULL
}

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [$object getInst]]
}

# ===========================================================================
# Timing before
# ===========================================================================

set ::clock_tree_built 1
extract_corners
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
set before [tally]
set report [open $reports/$stage.txt w]
new_paths $report "paths to the port before" [list [$port_buffer getName]/A]

# ===========================================================================
# Chain and clock of the new register
# ===========================================================================

# Chain order from its scan input port: each hop runs from a port or a
# flop's output to the next scan input pin, through buffers and inverters
set chain_port [$block findBTerm "scan_in\[$::env(ECO_SCAN_CHAIN)\]"]
set hops {}
set from $chain_port
set net  [$chain_port getNet]
while {1} {
  set to [scan_next $net]
  if {$to eq "NULL"} {
    error "scan chain $::env(ECO_SCAN_CHAIN) ends without a scan output port"
  }
  lappend hops [list $from $to]
  if {[string match *dbBTerm* $to]} break
  set from $to
  set net [[driver_iterm_of [$to getInst]] getNet]
}
set chain_flops [expr {[llength $hops] - 1}]

# The chain's flops are clocked by the leaf nets of the aclk tree
set leaf_nets {}
foreach hop [lrange $hops 1 end] {
  set clock_net [[[[lindex $hop 0] getInst] findITerm CLK] getNet]
  if {$clock_net ni $leaf_nets} {
    lappend leaf_nets $clock_net
  }
}

# ===========================================================================
# Edits
# ===========================================================================

global_route -start_incremental

# New cells and nets under the names of the patched netlist, the cells but
# the register with a prefix, since the start database has its own _N_
set created {}
set new_nets {}
foreach name $new_cells {
  lassign [dict get $netlist_cells $name] master pins
  if {$name eq $register} {
    set master    [string map [list $::env(ECO_SCAN_FROM) $::env(ECO_SCAN_TO)] $master]
    set inst_name [database_name $name]
  } else {
    set inst_name $::env(ECO_PREFIX)[string trim $name "\\ _"]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
  $inst setPlacementStatus PLACED
  dict set created $name $inst

  dict for {pin net} $pins {
    if {$pin eq "CLK"} continue
    set target [expr {[dict exists $mapped $net] ? [dict get $mapped $net] : "NULL"}]
    if {$target eq "NULL" || $target eq ""} {
      if {![dict exists $new_nets $net]} {
        dict set new_nets $net [odb::dbNet_create $block $::env(ECO_PREFIX)[string trim $net "\\ _"]]
      }
      set target [dict get $new_nets $net]
    }
    [$inst findITerm $pin] connect $target
  }
}
set register_inst [dict get $created $register]
set removed_fillers [make_room [dict values $created]]

# The port buffer reads the new output in place of the kept net
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [dict get $new_nets $port_net]

# Only the new cells move in legalization
legalize [dict values $created]

# Clock from the nearest leaf buffer of the aclk tree
set clock_net  [lindex $leaf_nets 0]
set clock_far  {}
foreach net $leaf_nets {
  set far [distance [center [[driver_iterm $net] getInst]] [center $register_inst]]
  if {$clock_far eq "" || $far < $clock_far} {
    set clock_net $net
    set clock_far $far
  }
}
[$register_inst findITerm CLK] connect $clock_net

# Chain: the hop where the new flop adds the least wire
set best_hop  {}
set best_cost {}
set here [center $register_inst]
foreach hop $hops {
  lassign $hop from to
  set cost [expr {[distance [location $from] $here] + [distance $here [location $to]] \
                  - [distance [location $from] [location $to]]}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_hop  $hop
    set best_cost $cost
  }
}
lassign $best_hop hop_from hop_to
if {[string match *dbBTerm* $hop_to]} {
  error "the cheapest place in chain $::env(ECO_SCAN_CHAIN) is its end; not handled"
}
set hop_net [$hop_to getNet]
set enable_net [[[$hop_to getInst] findITerm SE] getNet]
set output_net [[$register_inst findITerm QN] getNet]
$hop_to disconnect
$hop_to connect $output_net
[$register_inst findITerm SI] connect $hop_net
[$register_inst findITerm SE] connect $enable_net

filler_placement -prefix $::env(ECO_PREFIX)FILL_ $::env(ECO_FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Route the touched nets
# ---------------------------------------------------------------------------

# Every net that gained or lost a pin: those of the new cells' pins, the
# port buffer's input and the chain hop's
set touched [list $kept_net $hop_net]
foreach inst [dict values $created] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
route_touched $touched

proc routed_checks {} {
  set markers 0
  if {[file exists $::reports/$::stage.drc.txt]} {
    set file [open $::reports/$::stage.drc.txt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  return [list $markers [check_antennas -report_file $::reports/$::stage.antenna.txt]]
}
lassign [routed_checks] markers antennas

# The database is written ahead of extraction, which drops the router's
# patches
write_db  $stage_dir/$stage.odb.new
write_def $stage_dir/$stage.def

# ===========================================================================
# Timing after, and repair of what the change broke
# ===========================================================================

extract_corners
set after [tally]

# The start met every check, so whatever fails now is the change's. It is
# repaired by sizing and buffering, with every start cell kept in place,
# and only the nets that the repair touched are routed again.
set repair_added   {}
set repair_resized 0
set repair_nets    {}
if {[failures $after]} {
  set masters_before [cell_masters]
  set pins_before    [net_pins]
  global_route -start_incremental
  if {[failures $after {slew cap fanout}]} {
    repair_design
  }
  if {[failures $after setup_ends]} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal {*}$::env(ECO_KEEP_PLACEMENT)
  }
  if {[failures [tally] hold_ends]} {
    unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only \
      {*}$::env(ECO_KEEP_PLACEMENT)
    set_dont_use $::env(DONT_USE)
  }

  set masters_after [cell_masters]
  set moved {}
  dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
      lappend repair_added $name
      lappend moved [$block findInst $name]
    } elseif {[dict get $masters_before $name] ne $master} {
      incr repair_resized
      lappend moved [$block findInst $name]
    }
  }
  lappend removed_fillers {*}[make_room $moved]
  legalize $moved
  filler_placement -prefix $::env(ECO_PREFIX)FILL_ $::env(ECO_FILL_CELLS)
  global_connect

  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend repair_nets [$block findNet $name]
    }
  }
  route_touched $repair_nets
  lassign [routed_checks] markers antennas
  write_db  $stage_dir/$stage.odb.new
  write_def $stage_dir/$stage.def
  extract_corners
  set after [tally]
}

# ===========================================================================
# Report
# ===========================================================================

puts $report ""
puts $report [format "%-24s %s" register      [$register_inst getName]]
puts $report [format "%-24s %s" cells_added   [join [lmap inst [dict values $created] {
  format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] ", "]]
puts $report [format "%-24s %d" cell_count    [dict size $created]]
puts $report [format "%-24s %s" kept_net      [$kept_net getName]]
puts $report [format "%-24s %s" port_buffer   [$port_buffer getName]]
puts $report [format "%-24s %s" clock_net     "[$clock_net getName] ([expr {$clock_far / double($dbu)}] um)"]
puts $report [format "%-24s %s" chain         "$::env(ECO_SCAN_CHAIN): $chain_flops flops, now [expr {$chain_flops + 1}]"]
puts $report [format "%-24s %s" chain_hop     "[$hop_net getName] ahead of [[$hop_to getInst] getName], [expr {$best_cost / double($dbu)}] um added"]
puts $report [format "%-24s %s" repair_added  "[llength $repair_added] [join $repair_added {, }]"]
puts $report [format "%-24s %d" repair_resized $repair_resized]
puts $report [format "%-24s %d" repair_nets   [llength $repair_nets]]
puts $report [format "%-24s %d" fillers_removed [llength $removed_fillers]]
puts $report [format "%-24s %s" nets_rerouted "[llength $touched]: [join [lmap net $touched {$net getName}] {, }]"]
puts $report [format "%-24s %d" router_markers     $markers]
puts $report [format "%-24s %d" antenna_violations $antennas]
write_tally $report before $before
write_tally $report after  $after
new_paths $report "paths through the new register after" [list [$register_inst getName]/D [$register_inst getName]/QN]
close $report

# The stitch report of the start, with the new flop in its chain
set file [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $reports/$stage.chains.txt w]
foreach line $lines {
  if {[regexp {^(\d+)(\s+)(\d+)(\s+)(\d+)(\s+)(\d+\s+)(\d+)(\s+\d+\s+)([\d.]+)(.*)$} $line \
         -> chain s1 flops s2 traced s3 tiles engine s4 hops rest] &&
      $chain eq $::env(ECO_SCAN_CHAIN)} {
    if {$flops != $chain_flops} {
      error "chain $chain has $chain_flops flops, its stitch report $flops"
    }
    set line $chain$s1[incr flops]$s2[incr traced]$s3$tiles[incr engine]$s4
    append line [format %.1f [expr {$hops + $best_cost / double($dbu)}]]$rest
  }
  puts $file $line
}
close $file

if {$markers || $antennas || [failures $after]} {
  file rename -force $stage_dir/$stage.def $stage_dir/$stage.failed.def
  file delete $stage_dir/$stage.odb.new
  error "$markers router markers, $antennas antenna violations, [failures $after] timing violations, see $reports/$stage.txt"
}
file rename -force $stage_dir/$stage.odb.new $stage_dir/$stage.odb
