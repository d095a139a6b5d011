# ---------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters for metal-only changes
# ---------------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cluster_cells $::env(SPARE_CELLS)
set tie_high      [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low       [$db findMaster $::env(SPARE_TIE_LOW)]
set units         $::env(SPARE_UNITS)
set fill_count    $::env(SPARE_FILL)

proc microns {dbu_value} {
  return [expr {$dbu_value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# ===========================================================================
# Registers
# ===========================================================================

# Standard-cell scan flops of the level, with their place and clock port
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [centre $inst] x y
  lappend registers [list $inst $x $y [clock_port $inst]]
}
if {![llength $registers]} {
  error "no scan flops to place spares among"
}

# ===========================================================================
# Cluster places
# ===========================================================================

# Each unit's registers are cut into slices of equal count along the longer
# side of their bounding box, and a cluster stands at each slice's centroid.
# A unit pattern may hold one capture group, so that each value it takes
# (one column of the tile) is a unit of its own.
set clusters {}
foreach {pattern count} $units {
  set members {}
  foreach register $registers {
    set name [[lindex $register 0] getName]
    if {[regexp "^${pattern}\\W" $name -> key]} {
      dict lappend members [expr {[info exists key] ? $key : ""}] $register
    }
    unset -nocomplain key
  }
  if {![dict size $members]} {
    error "no registers of unit $pattern"
  }
  foreach key [lsort -dictionary [dict keys $members]] {
    set group [dict get $members $key]
    set xs [lsort -integer [lmap r $group {lindex $r 1}]]
    set ys [lsort -integer [lmap r $group {lindex $r 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set group [lsort -integer -index $axis $group]
    set size [llength $group]
    for {set slice 0} {$slice < $count} {incr slice} {
      set part [lrange $group [expr {$slice * $size / $count}] [expr {($slice + 1) * $size / $count - 1}]]
      set sum_x 0
      set sum_y 0
      set clocks {}
      foreach register $part {
        incr sum_x [lindex $register 1]
        incr sum_y [lindex $register 2]
        dict incr clocks [lindex $register 3]
      }
      set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]

      # The register nearest the centroid gives the place, because the
      # centroid itself can fall on a macro
      set centre_x [expr {$sum_x / [llength $part]}]
      set centre_y [expr {$sum_y / [llength $part]}]
      set nearest ""
      foreach register $part {
        set distance [expr {abs([lindex $register 1] - $centre_x) + abs([lindex $register 2] - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set place $register
        }
      }
      lappend clusters [list [lindex $place 1] [lindex $place 2] $clock \
        [string map {\\ {}} [regsub {\(.*\)} $pattern $key]]]
    }
  }
}

# Further clusters go to the register farthest from every cluster so far,
# which brings down the largest distance from a register to a spare. In the
# engine they are drawn from the west and east regions only, since the
# channels of the tile row are narrow and hold the clock tree.
set row_block [expr {[info exists ::env(SPARE_ROW_BLOCK)] ? $::env(SPARE_ROW_BLOCK) : ""}]
set row_west ""
set row_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $row_block} continue
  set box [$inst getBBox]
  if {$row_west eq "" || [$box xMin] < $row_west} {
    set row_west [$box xMin]
  }
  if {$row_east eq "" || [$box xMax] > $row_east} {
    set row_east [$box xMax]
  }
}
set candidates {}
foreach register $registers {
  set x [lindex $register 1]
  if {$row_west eq "" || $x < $row_west || $x > $row_east} {
    lappend candidates $register
  }
}

if {![llength $clusters] || ![llength $candidates]} {
  error "spare clusters need a unit to start from and registers to fill among"
}
for {set fill 0} {$fill < $fill_count} {incr fill} {
  set worst -1
  foreach register $candidates {
    lassign $register inst x y clock
    set nearest ""
    foreach cluster $clusters {
      set distance [expr {abs($x - [lindex $cluster 0]) + abs($y - [lindex $cluster 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $register
    }
  }
  lappend clusters [list [lindex $farthest 1] [lindex $farthest 2] [lindex $farthest 3] fill]
}

# ===========================================================================
# Cells
# ===========================================================================

# Scan enable of the nearest functional flop on the same clock
proc scan_enable_near {x y clock} {
  set best ""
  foreach register $::registers {
    lassign $register inst rx ry rclock
    if {$rclock ne $clock} continue
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [[$inst findITerm SE] getNet]
    }
  }
  return $net
}

# The cells of a cluster start in a block of rows around its place, and
# detailed placement then gives them legal sites beside the logic
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]
set spares     {}
set index      0
foreach cluster $clusters {
  lassign $cluster x y clock unit
  set prefix [format "spare_%02d" $index]
  set low    [odb::dbNet_create $block ${prefix}_lo]
  set high   [odb::dbNet_create $block ${prefix}_hi]

  set cells [list $tie_low tielo $tie_high tiehi]
  foreach {name count} $cluster_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    regsub {_ASAP7.*$} $name {} type
    regsub {x[0-9p]+f?$} $type {} type
    for {set n 0} {$n < $count} {incr n} {
      lappend cells $master "[string tolower $type]_$n"
    }
  }

  set offset 0
  foreach {master suffix} $cells {
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      set pin   [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$suffix eq "tielo" || $suffix eq "tiehi"} {
        $iterm connect [expr {$suffix eq "tielo" ? $low : $high}]
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {$pin eq "SE"} {
        $iterm connect [scan_enable_near $x $y $clock]
      } elseif {$pin ne "SI"} {
        $iterm connect $low
      }
    }
    set width [$master getWidth]
    set column [expr {$offset % (6 * $row_height)}]
    set place_x [expr {min(max($x - 3 * $row_height + $column, [$core xMin]), [$core xMax] - $width)}]
    set place_y [expr {min(max($y + ($offset / (6 * $row_height) - 1) * $row_height, [$core yMin]), \
                          [$core yMax] - $row_height)}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr offset [expr {$width + $row_height / 4}]
    lappend spares $inst
  }
  lappend placed [list $prefix $unit $clock [microns $x] [microns $y] [expr {[llength $cells] / 2}]]
  incr index
}

global_connect
detailed_placement
check_placement

# Spares stay where they are, and repair neither sizes nor buffers them.
# The flops stay free of dont_touch, because the tree builder must connect
# their clock pins to its leaves.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ===========================================================================
# Report
# ===========================================================================

set report [open $reports/$stage.txt w]
puts $report [format "%-9s %-24s %-5s %8s %8s %6s" cluster unit clock x y cells]
foreach line $placed {
  puts $report [format "%-9s %-24s %-5s %8.2f %8.2f %6d" {*}$line]
}
close $report
puts "spare cells: [llength $spares] in [llength $clusters] clusters"

save_stage
