# ---------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ---------------------------------------------------------------------------

set stage_dir $::env(STAGE_DIR)
set stage     $::env(STAGE)
set input     $::env(STAGE_INPUT)
set reports   $stage_dir/reports

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $stage_dir/$input

# The constraints are read into a log of their own, so that only their
# warnings are judged below
log_begin $reports/$stage.sdc.log
read_sdc $::env(SDC_FILE)
log_end
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set report [open $reports/$stage.txt w]

# Writes one judged count and the items behind it
proc section {name items} {
  puts $::report [format "check %-26s %d" $name [llength $items]]
  foreach item [lrange $items 0 49] {
    puts $::report "  $item"
  }
  if {[llength $items] > 50} {
    puts $::report "  and [expr {[llength $items] - 50}] more"
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# OpenROAD's warnings for a name that matches no object and for an
# exception left with an empty list
set unmatched {}
set log [open $reports/$stage.sdc.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .* not found} $line]
      || [regexp {^\[WARNING STA-047[123]\]} $line]} {
    lappend unmatched $line
  }
}
close $log
section unmatched_constraints $unmatched

# ---------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ---------------------------------------------------------------------------

# The check prints nothing when it finds nothing. Each of its findings is a
# heading with the pins indented below it, and the logger's own messages,
# in brackets, may come in between.
proc setup_findings {option file} {
  check_setup $option -verbose > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  set headings {}
  foreach line $lines {
    if {[regexp {^\s+(\S.*)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string trim $line] ne "" && ![string match {\[*} $line]} {
      lappend headings $line
    }
  }
  if {![llength $pins]} {
    return $headings
  }
  return $pins
}

# The check also lists a pin whose only bound is a set_max_delay from an
# input without a clock, as on a reset synchronizer, which is kept apart
set unconstrained {}
set bounded {}
foreach name [setup_findings -unconstrained_endpoints $reports/$stage.unconstrained.txt] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
puts $report [format "figure %-25s %d" bounded_by_path_delay [llength $bounded]]
foreach name $bounded {
  puts $report "  $name"
}
section unconstrained_endpoints $unconstrained
section unclocked_registers \
  [setup_findings -no_clock $reports/$stage.unclocked.txt]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# A macro is placed, inside the core, on the manufacturing grid, in an
# orientation that its symmetry allows, and overlaps no other macro
set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach macro $macros {
  set name   [$macro getName]
  set master [$macro getMaster]
  set box    [$macro getBBox]
  set orient [$macro getOrient]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "$name is [$macro getPlacementStatus]"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend illegal "$name is off the manufacturing grid at ([microns $x], [microns $y])"
  }
  set needs_x   [expr {$orient in {MX R180 MXR90 R270}}]
  set needs_y   [expr {$orient in {MY R180 MYR90 R270}}]
  set needs_r90 [expr {$orient in {R90 R270 MXR90 MYR90}}]
  if {($needs_x && ![$master getSymmetryX]) || ($needs_y && ![$master getSymmetryY])
      || ($needs_r90 && ![$master getSymmetryR90])} {
    lappend illegal "$name is $orient, which the symmetry of [$master getName] does not allow"
  }
}
puts $report [format "figure %-25s %d" macros [llength $macros]]
section illegal_macros $illegal

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set macro [lindex $macros $i]
  set box   [$macro getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [lindex $macros $j]
    if {[overlap $box [$other getBBox]]} {
      lappend overlapping "[$macro getName] overlaps [$other getName]"
    }
  }
}

# Cells on a macro are counted here and judged by the floorplan check's
# keep-outs, because global placement is not legal yet
set covered 0
if {[llength $macros]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[overlap $box [$macro getBBox]]} {
        incr covered
        break
      }
    }
  }
}
puts $report [format "figure %-25s %d" cells_on_macros $covered]
section overlapping_macros $overlapping

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report [format "figure %-25s %d" supply_pins $supply_pins]
section unconnected_supply_pins $unconnected

close $report

# ---------------------------------------------------------------------------
# Netlist for the equivalence check
# ---------------------------------------------------------------------------

if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  write_verilog $::env(CHECK_NETLIST)
}
