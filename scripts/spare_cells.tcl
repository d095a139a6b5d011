# ---------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters of a placed or routed level
# ---------------------------------------------------------------------------

# Seen to fail on bad inputs: in a temporary folder, copies of the routed
# tile's DEF with spare_05_nand2_0 removed, with spare_09_inv_1 moved 30 um
# west, with spare_05_xor2_0's output on a functional net, and with an input
# of spare_05_nor2_1 moved off its tie net each gave SPARE CELLS FAIL with
# exit 1: on count and distance (27.78 um to a NAND2), place (28.28 um from
# the centroid), outputs and ties. The unchanged DEF passed. After the tile
# row's rules were taken out, the moved copy failed again on place.

# A spare flop's scan enable may sit on a buffered branch of its own after
# repair, which passes where it is the same signal and polarity as a
# functional flop's. A DEF carries no dont_touch, so that mark is not
# checked here. SPARE_USED names the spares that a later change used, which
# the tie, output and distance items leave out.

proc verdict {result} {
  puts "SPARE CELLS $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# One line for an item, PASS or FAIL, and up to 24 lines of its detail
set failed 0
proc result {pass name detail {lines {}}} {
  if {!$pass} {
    set ::failed 1
  }
  puts [format "%s  %s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  foreach line [lrange $lines 0 23] {
    puts "      $line"
  }
  if {[llength $lines] > 24} {
    puts "      ... and [expr {[llength $lines] - 24}] more"
  }
}

# ===========================================================================
# Inputs
# ===========================================================================

set missing {}
foreach name {SPARE_DEF SPARE_LEFS SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW
              SPARE_CLUSTERS SPARE_DISTANCE SPARE_SPREAD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  result 0 inputs "not set: $missing"
  verdict FAIL
}
set def       $::env(SPARE_DEF)
set lefs      $::env(SPARE_LEFS)
set cells     $::env(SPARE_CELLS)
set tie_high  $::env(SPARE_TIE_HIGH)
set tie_low   $::env(SPARE_TIE_LOW)
set planned   $::env(SPARE_CLUSTERS)
set limit     $::env(SPARE_DISTANCE)
set spread    $::env(SPARE_SPREAD)
set map       [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]

set bad {}
if {![string is integer -strict $planned] || $planned < 1} {
  lappend bad "SPARE_CLUSTERS $planned is not a count"
}
foreach {name value} [list SPARE_DISTANCE $limit SPARE_SPREAD $spread] {
  if {![string is double -strict $value] || $value <= 0} {
    lappend bad "$name $value is not a length"
  }
}
if {[catch {llength $cells}] || [llength $cells] % 2} {
  lappend bad "SPARE_CELLS is not a list of masters and counts"
} else {
  foreach {name count} $cells {
    if {![string is integer -strict $count] || $count < 1} {
      lappend bad "SPARE_CELLS gives $name a count of $count"
    }
  }
}
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} {
    lappend bad "no file $file"
  }
}
if {[llength $bad]} {
  result 0 inputs [join $bad "; "]
  verdict FAIL
}

if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} message]} {
  result 0 read $message
  verdict FAIL
}

set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  result 0 read "no design in $def"
  verdict FAIL
}
set dbu [$block getDbUnitsPerMicron]
puts "      design [$block getName], $def"

# A master's type: its function in lower case, as the stage names spares
proc cell_type {master} {
  regsub {_ASAP7.*$} $master {} type
  regsub {x[0-9p]+f?$} $type {} type
  return [string tolower $type]
}

# The planned cluster: suffix -> master, and the masters by type
set plan [dict create tielo $tie_low tiehi $tie_high]
set types {}
set bad {}
foreach name [list $tie_low $tie_high] {
  if {[$db findMaster $name] eq "NULL"} {
    lappend bad "no master $name in the LEFs"
  }
}
foreach {name count} $cells {
  set type [cell_type $name]
  if {[$db findMaster $name] eq "NULL"} {
    lappend bad "no master $name in the LEFs"
  }
  if {[dict exists $types $type]} {
    lappend bad "two planned masters of type $type"
  }
  dict set types $type [list $name $count]
  for {set n 0} {$n < $count} {incr n} {
    dict set plan ${type}_$n $name
  }
}
if {[llength $bad]} {
  result 0 inputs [join $bad "; "]
  verdict FAIL
}

# ===========================================================================
# Design
# ===========================================================================

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_signal {mterm} {
  return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

# Input ports of a net, which drive it
proc input_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc drivers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock port behind a net, through buffers, inverters and clock gates, or
# "" where none is found
proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::clock_ports($start)]} {
    return $::clock_ports($start)
  }
  set port ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [input_ports $net]
    if {[llength $ports]} {
      set port [lindex $ports 0]
      break
    }
    set driver [lindex [drivers $net] 0]
    if {$driver eq ""} break
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set ::clock_ports($start) $port
  return $port
}

# Signal behind a net through buffers and inverters: the first net upward
# with another driver or a port, and whether it arrives inverted
proc signal_root {net} {
  set start [$net getName]
  if {[info exists ::signal_roots($start)]} {
    return $::signal_roots($start)
  }
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [input_ports $net]]} break
    set driver [lindex [drivers $net] 0]
    if {$driver eq ""} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] || [$inst findITerm A] eq "NULL"} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set parity [expr {$parity ^ [string match INV* $master]}]
    set net $input
  }
  set ::signal_roots($start) [list [$net getName] $parity]
  return $::signal_roots($start)
}

# Spares by cluster, and the functional registers
set clusters {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(.+)$} $name -> cluster suffix]} {
    dict lappend clusters $cluster $inst
    set spare_suffix($name) $suffix
    set spare_cluster($name) $cluster
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
  lappend registers $inst
}
set spares [concat {*}[dict values $clusters]]

set used {}
if {[info exists ::env(SPARE_USED)]} {
  foreach name $::env(SPARE_USED) {
    if {![info exists spare_suffix($name)]} {
      result 0 used "$name of SPARE_USED is no spare cell"
      verdict FAIL
    }
    dict set used $name 1
  }
}
proc is_used {inst} {
  return [dict exists $::used [$inst getName]]
}

if {![llength $spares]} {
  result 0 count "no spare cell (spare_NN_*) in $def"
  verdict FAIL
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL"}]
}
proc is_tie {inst} {
  return [expr {$::spare_suffix([$inst getName]) in {tielo tiehi}}]
}
proc is_spare {inst} {
  return [info exists ::spare_suffix([$inst getName])]
}

# ===========================================================================
# Count
# ===========================================================================

set problems {}
set ids [lsort -dictionary [dict keys $clusters]]
if {[llength $ids] != $planned} {
  lappend problems "[llength $ids] clusters, planned $planned"
}
for {set index 0} {$index < $planned} {incr index} {
  if {![dict exists $clusters [format %02d $index]]} {
    lappend problems "no cluster spare_[format %02d $index]"
  }
}
set found {}
foreach id $ids {
  set seen {}
  foreach inst [dict get $clusters $id] {
    set name   [$inst getName]
    set suffix $spare_suffix($name)
    set master [[$inst getMaster] getName]
    if {![dict exists $plan $suffix]} {
      lappend problems "$name ($master) is not a planned spare"
      continue
    }
    dict set seen $suffix 1
    if {$master ne [dict get $plan $suffix]} {
      lappend problems "$name is $master, planned [dict get $plan $suffix]"
      continue
    }
    regsub {_\d+$} $suffix {} type
    dict incr found $type
  }
  foreach suffix [dict keys $plan] {
    if {![dict exists $seen $suffix]} {
      lappend problems "no spare_${id}_$suffix"
    }
  }
}
set table [list [format "%-6s %-22s %7s %7s" type master planned found]]
foreach type [concat tielo tiehi [dict keys $types]] {
  if {$type in {tielo tiehi}} {
    set master [dict get $plan $type]
    set count  1
  } else {
    lassign [dict get $types $type] master count
  }
  set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  lappend table [format "%-6s %-22s %7d %7d" $type $master [expr {$count * $planned}] $have]
}
result [expr {![llength $problems]}] count \
  "[llength $ids] clusters of [llength $spares] cells in all (planned $planned of [dict size $plan])" \
  [concat $problems $table]

# ===========================================================================
# Place
# ===========================================================================

set problems {}
set core [$block getCoreArea]
set widest 0.0
set widest_cluster ""
foreach id $ids {
  set members [dict get $clusters $id]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mid_x [expr {$sum_x / [llength $members]}]
  set mid_y [expr {$sum_y / [llength $members]}]
  foreach inst $members {
    set name [$inst getName]
    # read_def gives a component's + FIXED as FIRM
    set status [$inst getPlacementStatus]
    if {$status ni {FIXED FIRM LOCKED}} {
      lappend problems "$name is $status, not FIXED"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems [format "%s at (%.2f, %.2f) is outside the core" $name \
        [microns [$box xMin]] [microns [$box yMin]]]
    }
    lassign [centre $inst] x y
    set distance [microns [expr {abs($x - $mid_x) + abs($y - $mid_y)}]]
    if {$distance > $spread} {
      lappend problems [format "%s is %.2f um from its cluster's centroid (%.2f, %.2f)" $name \
        $distance [microns $mid_x] [microns $mid_y]]
    }
    if {$distance > $widest} {
      set widest $distance
      set widest_cluster spare_$id
    }
  }
}
set detail [format "largest distance from a cluster's centroid %.2f um in %s (limit %s um)" \
  $widest $widest_cluster $spread]
result [expr {![llength $problems]}] place $detail $problems

# ===========================================================================
# Ties
# ===========================================================================

# Each tie net is driven by its cluster's tie cell alone and reaches only
# inputs of that cluster's spares. Every input of a spare but a flop's
# clock, scan enable and scan input is on a tie net of its own cluster.
set problems {}
set tied 0
foreach id $ids {
  foreach {side suffix} {lo tielo hi tiehi} {
    set net_name spare_${id}_$side
    set net [$block findNet $net_name]
    set tie [$block findInst spare_${id}_$suffix]
    if {$net eq "NULL"} {
      lappend problems "no net $net_name"
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend problems "$net_name reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {$inst ne $tie} {
          lappend problems "$net_name is driven by [pin_name $iterm]"
        }
      } elseif {![is_spare $inst] || $spare_cluster([$inst getName]) ne $id || [is_tie $inst]} {
        if {[is_spare $inst] && [is_used $inst]} continue
        lappend problems "$net_name reaches [pin_name $iterm]"
      }
    }
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {![is_signal [$iterm getMTerm]]} continue
        set on [$iterm getNet]
        if {$on eq "NULL" || [$on getName] ne $net_name} {
          lappend problems "[pin_name $iterm] is on [expr {$on eq "NULL" ? "no net" : [$on getName]}], not $net_name"
        }
      }
    }
  }
  foreach inst [dict get $clusters $id] {
    if {[is_tie $inst] || [is_used $inst]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![is_signal $mterm] || [$mterm getIoType] ne "INPUT"} continue
      if {[is_flop $inst] && [$mterm getName] in {CLK SE SI}} continue
      set on [$iterm getNet]
      set name [expr {$on eq "NULL" ? "no net" : [$on getName]}]
      if {$name ni [list spare_${id}_lo spare_${id}_hi]} {
        lappend problems "[pin_name $iterm] is on $name, not spare_${id}_lo"
      } else {
        incr tied
      }
    }
  }
}
result [expr {![llength $problems]}] ties \
  "$tied inputs of spares on their clusters' tie nets, each tie net driven by its tie cell alone" \
  $problems

# ===========================================================================
# Open outputs and the flops' scan and clock pins
# ===========================================================================

# Scan enable signals of the functional flops, as a root net and polarity
set enables {}
foreach inst $registers {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] ne "NULL"} {
    dict set enables [signal_root [$se getNet]] 1
  }
}

# Where a flop's QN leads through buffers: the sinks, the pins that are no
# scan input, lock-up latch or scan-out port, and whether it passed
# inverters. Repair may put an inverter pair in a scan path, which passes
# as a buffer; a sink behind an odd number of inverters does not.
proc scan_sinks {net} {
  set sinks {}
  set wrong {}
  set inverted 0
  set queue [list [list $net 0]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set sink_pins {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sink_pins [$bterm getName]
      } else {
        lappend wrong "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend sink_pins [pin_name $iterm]
      } elseif {$pin eq "D" && ([string match *lockup* [$inst getName]] || [regexp {^D[HL]L} $master])} {
        lappend sink_pins [pin_name $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm Y] ne "NULL" \
                && [[$inst findITerm Y] getNet] ne "NULL"} {
        set inverter [string match INV* $master]
        if {$inverter} {
          set inverted 1
        }
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ $inverter}]]
      } else {
        lappend wrong "[pin_name $iterm] ($master)"
      }
    }
    foreach sink $sink_pins {
      if {$parity} {
        lappend wrong "$sink through an odd number of inverters"
      } else {
        lappend sinks $sink
      }
    }
  }
  return [list $sinks $wrong $inverted]
}

set problems {}
set open 0
set flops 0
set own_branch {}
set inverter_pairs {}
set domains {}
foreach inst $spares {
  if {[is_tie $inst] || [is_used $inst]} continue
  set name [$inst getName]
  if {![is_flop $inst]} {
    foreach iterm [$inst getITerms] {
      if {![is_signal [$iterm getMTerm]] || ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr open
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      if {[llength $loads]} {
        lappend problems "[pin_name $iterm] drives [$net getName]: [lrange $loads 0 3]"
      } else {
        incr open
      }
    }
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if {![is_signal [$iterm getMTerm]] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[pin_name $iterm] is open, not stitched"
      continue
    }
    lassign [scan_sinks $net] sinks wrong inverted
    if {$inverted} {
      lappend inverter_pairs $name
    }
    if {![llength $sinks] && ![llength $wrong]} {
      lappend problems "[pin_name $iterm] reaches no scan input"
    }
    foreach pin $wrong {
      lappend problems "[pin_name $iterm] reaches $pin"
    }
  }
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL" \
      || (![llength [drivers [$si getNet]]] && ![llength [input_ports [$si getNet]]])} {
    lappend problems "$name/SI is not stitched"
  }
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} {
    lappend problems "$name/SE is open"
  } else {
    set net [$se getNet]
    set shared 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "SE" && ![is_spare [$other getInst]]} {
        set shared 1
        break
      }
    }
    if {!$shared} {
      if {[dict exists $enables [signal_root $net]]} {
        lappend own_branch $name
      } else {
        lappend problems "$name/SE on [$net getName] is no functional flop's scan enable"
      }
    }
  }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    lappend problems "$name/CLK is open"
    continue
  }
  set net [$clk getNet]
  set port [clock_port $net]
  if {$port eq ""} {
    lappend problems "$name/CLK on [$net getName] leads to no clock port"
  } else {
    set spare_domain($name) $port
    dict incr domains $port
  }
}
set detail "$open outputs of logic spares open, $flops spare flops stitched"
if {[dict size $domains]} {
  append detail " (clock [join [lmap {port count} $domains {string cat "$port $count"}] {, }])"
}
if {[llength $inverter_pairs]} {
  append detail ", [llength $inverter_pairs] with QN through inverter pairs: $inverter_pairs"
}
if {[llength $own_branch]} {
  append detail ", [llength $own_branch] with SE on a buffered branch of their own: $own_branch"
}
result [expr {![llength $problems]}] outputs $detail $problems

# ===========================================================================
# Distance
# ===========================================================================

# Functional registers with their places and clock ports
set places {}
foreach inst $registers {
  lassign [centre $inst] x y
  set clk [$inst findITerm CLK]
  set port ""
  if {$clk ne "NULL" && [$clk getNet] ne "NULL"} {
    set port [clock_port [$clk getNet]]
  }
  lappend places [list [$inst getName] $x $y $port]
}

# Spares of each type, the flops by clock port
set targets {}
foreach inst $spares {
  if {[is_tie $inst] || [is_used $inst]} continue
  set name [$inst getName]
  regsub {_\d+$} $spare_suffix($name) {} type
  if {![dict exists $types $type]} continue
  lassign [centre $inst] x y
  if {[is_flop $inst]} {
    if {![info exists spare_domain($name)]} continue
    set type "$type $spare_domain($name)"
  }
  dict lappend targets $type [list $x $y]
}

set problems {}
set lines [list [format "%-6s %-5s %8s  %s" type clock um "farthest register"]]
set largest 0.0
set over_limit 0
if {![llength $places]} {
  lappend problems "no functional register to measure from"
}
set flop_types {}
foreach inst $spares {
  if {![is_tie $inst] && [is_flop $inst]} {
    regsub {_\d+$} $spare_suffix([$inst getName]) {} type
    dict set flop_types $type 1
  }
}
foreach type [dict keys $types] {
  set flop [dict exists $flop_types $type]
  set ports [expr {$flop ? [lsort -unique [lmap place $places {lindex $place 3}]] : [list ""]}]
  foreach port $ports {
    set key [expr {$flop ? "$type $port" : $type}]
    set label [expr {$flop ? ($port eq "" ? "none" : $port) : "-"}]
    if {![dict exists $targets $key]} {
      lappend problems "no spare $type[expr {$flop ? " clocked from $label" : ""}] for the registers"
      continue
    }
    set spots [dict get $targets $key]
    set worst -1
    set farthest ""
    foreach place $places {
      lassign $place name x y clock
      if {$flop && $clock ne $port} continue
      set nearest ""
      foreach spot $spots {
        set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set farthest $name
      }
    }
    set worst [microns $worst]
    set over [expr {$worst > $limit}]
    lappend lines [format "%-6s %-5s %8.2f  %s%s" $type $label $worst $farthest \
      [expr {$over ? "  (over the limit)" : ""}]]
    if {$over} {
      incr over_limit
    }
    set largest [expr {max($largest, $worst)}]
  }
}
result [expr {![llength $problems] && !$over_limit}] distance \
  [format "largest %.2f um from a register to the nearest spare of a type (limit %s um), %d registers" \
    $largest $limit [llength $places]] \
  [concat $problems $lines]

# ===========================================================================
# Map
# ===========================================================================

# One row per spare and tie cell for the engineer of a later change, with
# its origin as placed and the net on each signal pin (- where open)
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
proc csv {field} {
  if {[regexp {[",]} $field]} {
    return "\"[string map {\" \"\"} $field]\""
  }
  return $field
}
if {$map ne ""} {
  if {[catch {
    set out [open $map w]
    set used_column [info exists ::env(SPARE_USED)]
    puts $out "# generated by scripts/spare_cells.tcl from $def: one row per spare and tie cell, x_um and y_um its origin as placed, pins as pin=net (- where open)[expr {$used_column ? ", used yes for a spare that a change took" : ""}]"
    puts $out "instance,master,type,cluster,x_um,y_um,orientation,pins[expr {$used_column ? ",used" : ""}]"
    foreach name [lsort -dictionary [lmap inst $spares {$inst getName}]] {
      set inst [$block findInst $name]
      regsub {_\d+$} $spare_suffix($name) {} type
      lassign [$inst getLocation] x y
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![is_signal [$iterm getMTerm]]} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
      set orient [$inst getOrient]
      if {[dict exists $orients $orient]} {
        set orient [dict get $orients $orient]
      }
      set fields [list $name [[$inst getMaster] getName] $type spare_$spare_cluster($name) \
        [format %.3f [microns $x]] [format %.3f [microns $y]] $orient [join $pins " "]]
      if {$used_column} {
        lappend fields [expr {[is_used $inst] ? "yes" : "no"}]
      }
      puts $out [join [lmap field $fields {csv $field}] ,]
    }
    close $out
  } message]} {
    result 0 map "cannot write $map: $message"
  } else {
    result 1 map "[llength $spares] cells in $map"
  }
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
