# ---------------------------------------------------------------------------
# full_width.tcl
# Metal-only ECO: LOAD.FULL_WIDTH from spare cells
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
  foreach scene [dict keys $::scenes] {
    set setup_ends [find_timing_paths -path_delay max -scenes $scene -slack_max -1e-3 \
                      -group_path_count 1000000 -endpoint_path_count 1]
    set hold_ends  [find_timing_paths -path_delay min -scenes $scene -slack_max -1e-3 \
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

proc failures {figures} {
  set count 0
  dict for {scene values} $figures {
    foreach name {setup_ends hold_ends slew cap fanout} {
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

# Worst setup and hold slack through each pin, in every scene
proc path_slacks {file title pins} {
  puts $file ""
  puts $file $title
  foreach pin $pins {
    foreach scene [dict keys $::scenes] {
      set line [format "  %-40s %-10s" $pin $scene]
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin]]
        if {[llength $paths]} {
          append line [format " %9.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
        } else {
          append line [format " %9s" -]
        }
      }
      puts $file $line
    }
  }
}

# Worst setup slack at SS and hold slack at FF, func mode, into the
# registers of each class
proc class_slacks {} {
  set slacks {}
  foreach {class pattern} $::env(ECO_PATH_CLASSES) {
    set cells [get_cells -quiet $pattern]
    set line {}
    foreach {delay scene} {max func_slow min func_fast} {
      set paths {}
      if {[llength $cells]} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -to $cells]
      }
      lappend line [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] * 1.0 : "-"}]
    }
    dict set slacks $class $line
  }
  return $slacks
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register of the RTL by its name, as synthesis named its flop
proc register {name} {
  set prefix [string map {[ \\[ ] \\]} $name]\$
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops match"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# The gate that drives a register's D
proc next_state_gate {register} {
  return [[driver [pin_net $register D]] getInst]
}

# The register's value: the output of an inverter on its QN
proc true_output {register} {
  foreach iterm [[pin_net $register QN] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
      return [[output_iterm [$iterm getInst]] getNet]
    }
  }
  error "no inverter on the QN of [$register getName]"
}

# The cell that a net comes from through buffers and inverters
proc buffered_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return NULL
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
  return NULL
}

# The clock port behind a clock pin, through the tree's buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [pin_net [$iterm getInst] A]
  }
  return ""
}

# Pins of a gate grouped as its function groups them: A1 and A2 form the
# term A of an AO32, C1 and C2 the term C of an OA332
proc pin_group {pin} {
  return [string trimright $pin 0123456789]
}

# ===========================================================================
# Spare cells
# ===========================================================================

# The spare map of the start database: instance, master, type, cluster,
# place and the net on each pin. A spare is free while each input is on its
# cluster's tie net and its output on none (a flop's QN only on its scan
# hop).
set spares {}
set file [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} continue
  lassign [split $line ,] name master type cluster x y orientation pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare map: $name ($master) is not in the start database"
  }
  if {$type in {tielo tiehi}} continue
  set free 1
  foreach pin [split $pins " "] {
    lassign [split $pin =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set net_now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$net_now ne $net_name} {
      error "spare map: $name/$pin_name is on $net_now in the start database, $net_name in the map"
    }
    if {[$iterm isInputSignal] && $pin_name ni {CLK SE SI} && $net_name ne "${cluster}_lo"} {
      set free 0
    }
  }
  dict set spares $name [dict create inst $inst type $type cluster $cluster free $free]
}
close $file

# Places of the level's flops, which the spares of each type must still
# reach after the change
set register_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *DF* [$master getName]] && [$master isSequential] && ![dict exists $spares [$inst getName]]} {
    lappend register_points [center $inst]
  }
}

# Largest distance from a register to the nearest free spare of a type,
# with one spare taken
proc reach_without {type taken} {
  set points {}
  dict for {name spare} $::spares {
    if {[dict get $spare type] eq $type && [dict get $spare free] && $name ne $taken} {
      lappend points [center [dict get $spare inst]]
    }
  }
  set worst 0
  foreach register $::register_points {
    set nearest {}
    foreach point $points {
      set far [distance $register $point]
      if {$nearest eq "" || $far < $nearest} {
        set nearest $far
      }
    }
    if {$nearest eq "" || $nearest > $worst} {
      set worst $nearest
    }
  }
  return $worst
}

# The nearest free spare of a type to a point, a flop also by its clock. A
# logic spare is taken only where every register still has a free one of
# its type within the plan's reach, because a later fix needs it there.
# Flops come two a cluster, and the spare check judges their reach.
set used {}
proc take_spare {type point {clock ""}} {
  set candidates {}
  dict for {name spare} $::spares {
    if {[dict get $spare type] ne $type || ![dict get $spare free]} continue
    set inst [dict get $spare inst]
    if {$clock ne "" && [clock_port [pin_net $inst CLK]] ne $clock} continue
    lappend candidates [list $name [distance [center $inst] $point]]
  }
  set best ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {$type eq "sdfh" || [reach_without $type $name] <= $::env(ECO_SPARE_REACH) * $::dbu} {
      set best $name
      break
    }
    lappend ::passed_over "$name (reach)"
  }
  if {$best eq ""} {
    error "no free $type spare[expr {$clock eq "" ? "" : " on $clock"}] that keeps the reach"
  }
  dict set ::spares $best free 0
  set inst [dict get $::spares $best inst]
  lappend ::used $inst
  $inst setDoNotTouch 0
  return $inst
}

set passed_over {}

# Nets whose pins change, which are routed again
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# Moves a pin to a net, cutting it from its tie or old net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $iterm connect $net
  touch $net
}

# A new net from a spare's output
set created_nets {}
proc output_net {inst name} {
  set net [odb::dbNet_create $::block $::env(ECO_PREFIX)$name]
  [output_iterm $inst] connect $net
  lappend ::created_nets $net
  touch $net
  return $net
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
set classes_before [class_slacks]

# ===========================================================================
# Nets of the base that the change joins
# ===========================================================================

# LOAD's registers on each side: BANK in the register file, and its copy on
# clk that the loader reads
set bank_register [register $::env(ECO_TEMPLATE_ACLK)]
set bank_copy     [register $::env(ECO_TEMPLATE_CLK)]
set data_template [register $::env(ECO_DATA_TEMPLATE)]
set data_bit      [register $::env(ECO_DATA_BIT)]
set read_register [register $::env(ECO_READ_REGISTER)]
set read_go       [register $::env(ECO_READ_GO)]
set loader_flop   [register $::env(ECO_LOADER_REGISTER)]

set bank_gate [next_state_gate $bank_register]
set copy_gate [next_state_gate $bank_copy]
set read_gate [next_state_gate $read_register]
foreach gate [list $bank_gate $copy_gate] {
  if {![string match AO32* [[$gate getMaster] getName]]} {
    error "[$gate getName] is [[$gate getMaster] getName], not the AO32 the change copies"
  }
}

# The read select of LOAD: the net beside BANK's QN in the OR term of its
# read gate, an OA gate whose output reaches the read data register. It is
# driven by a NAND of two address terms, which the change takes instead,
# because the select itself runs on M5.
set load_select NULL
set bank_qn [pin_net $bank_register QN]
foreach iterm [$bank_qn getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match OA* [[$gate getMaster] getName]]} continue
  set group [pin_group [[$iterm getMTerm] getName]]
  foreach other [$gate getITerms] {
    set name [[$other getMTerm] getName]
    if {[$other isInputSignal] && $name ne [[$iterm getMTerm] getName] && [pin_group $name] eq $group} {
      set load_select [$other getNet]
    }
  }
}
if {$load_select eq "NULL"} {
  error "no OA read gate of [$bank_register getName]"
}
set select_gate [[driver $load_select] getInst]
if {![string match NAND2* [[$select_gate getMaster] getName]]} {
  error "the LOAD read select comes from [[$select_gate getMaster] getName], not a NAND2"
}
set select_terms [list [pin_net $select_gate A] [pin_net $select_gate B]]

# The read enable and its complement: the pins of the read data gate's A
# and B terms that come from the read go register through buffers and
# inverters
set read_enable NULL
set read_hold   NULL
foreach iterm [$read_gate getITerms] {
  if {![$iterm isInputSignal] || [buffered_source [$iterm getNet]] ne $read_go} continue
  switch [string index [[$iterm getMTerm] getName] 0] {
    A {set read_enable [$iterm getNet]}
    B {set read_hold   [$iterm getNet]}
  }
}
if {$read_enable eq "NULL" || $read_hold eq "NULL"} {
  error "no read enable and hold on [$read_gate getName]"
}

set data_template_net [true_output $data_template]
set data_bit_net      [true_output $data_bit]
set bank_register_net [true_output $bank_register]
set bank_copy_net     [true_output $bank_copy]
set read_old          [pin_net $read_register D]
set loader_old        [pin_net $loader_flop D]

# ===========================================================================
# Edits
# ===========================================================================

set_routing_layers -signal $::env(ECO_ROUTE_LAYERS) -clock $::env(ECO_ROUTE_LAYERS)
global_route -start_incremental

# Register file: the bit on aclk, its value and its next state, a copy of
# BANK's with write data bit 15 in place of bit 0
set aclk_flop [take_spare sdfh [center $bank_register] $::env(ECO_ACLK)]
set aclk_inv  [take_spare inv [center $aclk_flop]]
join_pin $aclk_inv A [pin_net $aclk_flop QN]
set aclk_value [output_net $aclk_inv load_full_width_register]

set aclk_gate [take_spare ao32 [centroid [list [center $bank_gate] [center $aclk_flop] \
  [center [[driver $data_bit_net] getInst]]]]]
foreach iterm [$bank_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq $data_template_net} {
    set net $data_bit_net
  } elseif {$net eq $bank_register_net} {
    set net $aclk_value
  }
  join_pin $aclk_gate [[$iterm getMTerm] getName] $net
}
join_pin $aclk_flop D [output_net $aclk_gate load_full_width_register_next]

# Readback: bit 15 of the read data takes the bit where LOAD is read. The
# NOR of QN and the hold select is the bit where a read is taken.
set read_term [take_spare nor2 [centroid [list [center $aclk_flop] [center $read_register]]]]
join_pin $read_term A [pin_net $aclk_flop QN]
join_pin $read_term B $read_hold
set read_term_net [output_net $read_term load_full_width_read]

set read_or [take_spare ao32 [centroid [list [center $read_register] [center $select_gate]]]]
join_pin $read_or A1 [lindex $select_terms 0]
join_pin $read_or A2 [lindex $select_terms 1]
join_pin $read_or A3 $read_term_net
join_pin $read_or B1 $read_old
join_pin $read_or B2 $read_old
join_pin $read_register D [output_net $read_or read_data_next]

# Engine side: the copy on clk, taken as BANK's copy is
set clk_flop [take_spare sdfh [center $bank_copy] $::env(ECO_CLK)]
set clk_inv  [take_spare inv [center $clk_flop]]
join_pin $clk_inv A [pin_net $clk_flop QN]
set clk_value [output_net $clk_inv load_full_width]

set clk_gate [take_spare ao32 [centroid [list [center $copy_gate] [center $clk_flop]]]]
foreach iterm [$copy_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq $bank_copy_net} {
    set net $clk_value
  } elseif {$net eq $bank_register_net} {
    set net $aclk_value
  }
  join_pin $clk_gate [[$iterm getMTerm] getName] $net
}
join_pin $clk_flop D [output_net $clk_gate load_full_width_next]

# Loader: the top bit of differs also set by the bit. The loader lies at
# the far west end, so a long run gets a spare buffer at its middle.
set loader_or    [take_spare ao21 [center $loader_flop]]
set loader_input $clk_value
if {[distance [center $clk_inv] [center $loader_or]] > $::env(ECO_REPEATER_DISTANCE) * $dbu} {
  set repeater [take_spare buf [centroid [list [center $clk_inv] [center $loader_or]]]]
  join_pin $repeater A $clk_value
  set loader_input [output_net $repeater load_full_width_repeated]
}
join_pin $loader_or A1 $loader_input
join_pin $loader_or A2 $loader_input
join_pin $loader_or B  $loader_old
join_pin $loader_flop D [output_net $loader_or differs_next]

# ===========================================================================
# Routing of the changed nets on the opened layers
# ===========================================================================

# Layers of a net's wire: metals by name, cuts by the metal below them
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend layers [string map {M V} [[[$decoder getTechVia] getBottomLayer] getName]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend layers [string map {M V} [[[$decoder getVia] getBottomLayer] getName]]
    }
  }
  return [lsort -unique $layers]
}

# Each changed net keeps its wire, which the router trims and extends, and
# is held to the opened layers
set layers_before  {}
set lengths_before {}
foreach net $touched {
  dict set layers_before  [$net getName] [wire_layers $net]
  set wire [$net getWire]
  dict set lengths_before [$net getName] [expr {$wire eq "NULL" ? "-" : [um [$wire getLength]]}]
  foreach layer [dict get $layers_before [$net getName]] {
    if {$layer ni $::env(ECO_OPEN_LAYERS)} {
      error "[$net getName] has wire on $layer, which the change holds"
    }
  }
}
if {$::env(ECO_NET_LAYERS) ne ""} {
  {*}$::env(ECO_NET_LAYERS) [lmap net $touched {$net getName}]
}
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
# The router keeps the engine's layer range, because a lower top layer would
# route again every net with wire above it
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
detailed_route -output_drc $reports/$stage.drc.txt -verbose 1

set markers 0
if {[file exists $reports/$stage.drc.txt]} {
  set file [open $reports/$stage.drc.txt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $reports/$stage.antenna.txt]

set off_layers 0
foreach net $touched {
  foreach layer [wire_layers $net] {
    if {$layer ni $::env(ECO_OPEN_LAYERS)} {
      incr off_layers
    }
  }
}

write_db  $stage_dir/$stage.odb.new
write_def $stage_dir/$stage.def

# ===========================================================================
# Timing after
# ===========================================================================

extract_corners
set after [tally]
set classes_after [class_slacks]

# ===========================================================================
# Report
# ===========================================================================

set report [open $reports/$stage.txt w]
puts $report [format "%-22s %s" start $::env(ECO_START)]
puts $report ""
puts $report "Base nets joined"
foreach {role net} [list "LOAD read select" $load_select "select term A" [lindex $select_terms 0] \
                      "select term B" [lindex $select_terms 1] "read hold" $read_hold \
                      "write data bit 15" $data_bit_net "read data D before" $read_old \
                      "differs D before" $loader_old] {
  puts $report [format "  %-20s %s" $role [$net getName]]
}
puts $report ""
puts $report "Spares used, of [llength $register_points] registers"
foreach inst $used {
  lassign [center $inst] x y
  puts $report [format "  %-20s %-22s %-9s %8s %8s" [$inst getName] [[$inst getMaster] getName] \
    [dict get $spares [$inst getName] cluster] [um $x] [um $y]]
}
puts $report [format "  passed over, as their use would leave a register beyond %s um of its type:\n    %s" \
  $::env(ECO_SPARE_REACH) [expr {[llength $passed_over] ? [join $passed_over {, }] : "none"}]]
puts $report ""
puts $report "Nets rerouted: wire length (um) and layers before and after"
foreach net $touched {
  set name [$net getName]
  set wire [$net getWire]
  puts $report [format "  %-40s %7s %7s  %-24s -> %s" $name [dict get $lengths_before $name] \
    [expr {$wire eq "NULL" ? "-" : [um [$wire getLength]]}] \
    [join [dict get $layers_before $name] ,] [join [wire_layers $net] ,]]
}
puts $report ""
puts $report [format "%-22s %d" nets_rerouted [llength $touched]]
puts $report [format "%-22s %d" spares_used [llength $used]]
puts $report [format "%-22s %d" router_markers $markers]
puts $report [format "%-22s %d" antenna_violations $antennas]
puts $report [format "%-22s %d" wire_off_layers $off_layers]
puts $report [format "%-22s %s" open_layers $::env(ECO_OPEN_LAYERS)]
write_tally $report before $before
write_tally $report after  $after
puts $report ""
puts $report [format "%-16s %12s %12s %12s %12s" "Path class" "setup before" "setup after" \
  "hold before" "hold after"]
dict for {class before_slacks} $classes_before {
  lassign $before_slacks setup_before hold_before
  lassign [dict get $classes_after $class] setup_after hold_after
  puts $report [format "%-16s %12s %12s %12s %12s" $class \
    {*}[lmap value [list $setup_before $setup_after $hold_before $hold_after] {
      expr {$value eq "-" ? "-" : [format %.1f $value]}
    }]]
}
foreach scene [dict keys $scenes] {
  with_output_to_variable text [list report_check_types -violators -max_slew -scenes $scene]
  if {[regexp {VIOLATED} $text]} {
    puts $report "\nslew violations, $scene\n$text"
  }
}
set pins {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
path_slacks $report "New paths: worst setup and hold slack through each pin of a used spare (ps)" $pins
close $report

# The used spares lose dont_touch in this database only
set file [open $reports/$stage.spares.txt w]
foreach inst $used {
  puts $file [$inst getName]
}
close $file

if {$markers || $antennas || $off_layers || [failures $after]} {
  file rename -force $stage_dir/$stage.def $stage_dir/$stage.failed.def
  file delete $stage_dir/$stage.odb.new
  error "$markers router markers, $antennas antenna violations, $off_layers wires off the opened layers,\
    [failures $after] timing violations, see $reports/$stage.txt"
}
file rename -force $stage_dir/$stage.odb.new $stage_dir/$stage.odb
