# ---------------------------------------------------------------------------
# figures.tcl
# Engine utilization, channels, pin sides and macro orientations
# ---------------------------------------------------------------------------

# Writes the engine's floorplan figures of a placed stage. Utilization is
# the engine's own cells and SRAMs over the west and east regions, because
# the tile row, channels included, is set by the tiles and the channel rule.
proc top_figures {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set tiles [top_tiles $block]
  set srams [top_srams $block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set prefix $::reports/$::stage
  set um2   [expr {double($dbu) * $dbu}]

  set row_west [[[dict get $tiles 0] getBBox] xMin]
  set row_east [[[dict get $tiles [expr {[dict size $tiles] - 1}]] getBBox] xMax]
  set core_height [$core dy]

  # Cells by place: west region, east region, channels
  set area  {west 0.0 east 0.0 channels 0.0}
  set count {west 0 east 0 channels 0}
  set taps  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set place [expr {$x < $row_west ? "west" : ($x > $row_east ? "east" : "channels")}]
    dict set area $place [expr {[dict get $area $place] + double([$master getWidth]) * [$master getHeight]}]
    dict incr count $place
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set sram_area 0.0
  foreach inst [top_sram_list $srams] {
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + double([$box dx]) * [$box dy]}]
  }
  set west_area [expr {double($row_west - [$core xMin]) * $core_height}]
  set east_area [expr {double([$core xMax] - $row_east) * $core_height}]
  set cell_area [expr {[dict get $area west] + [dict get $area east] + [dict get $area channels]}]
  set engine    [expr {($cell_area + $sram_area) / ($west_area + $east_area)}]
  set tile_area 0.0
  dict for {t inst} $tiles {
    set box [$inst getBBox]
    set tile_area [expr {$tile_area + double([$box dx]) * [$box dy]}]
  }
  set outside_tiles [expr {($cell_area + $sram_area) / (double([$core dx]) * [$core dy] - $tile_area)}]

  set file [open $prefix.floorplan.txt w]
  puts $file "Utilization"
  puts $file [format "  %-34s %10.1f um2" "west region"              [expr {$west_area / $um2}]]
  puts $file [format "  %-34s %10.1f um2" "east region"              [expr {$east_area / $um2}]]
  puts $file [format "  %-34s %10.1f um2, %d cells" "cells in the west region" [expr {[dict get $area west] / $um2}] [dict get $count west]]
  puts $file [format "  %-34s %10.1f um2, %d cells" "cells in the east region" [expr {[dict get $area east] / $um2}] [dict get $count east]]
  puts $file [format "  %-34s %10.1f um2, %d cells" "cells in the tile row"    [expr {[dict get $area channels] / $um2}] [dict get $count channels]]
  puts $file [format "  %-34s %10.1f um2" "of which taps"            [expr {$taps / $um2}]]
  puts $file [format "  %-34s %10.1f um2" "SRAMs"                    [expr {$sram_area / $um2}]]
  puts $file [format "  %-34s %10.1f %%"  "engine utilization"       [expr {100 * $engine}]]
  puts $file [format "  %-34s %10.1f %%"  "over the core less the tiles" [expr {100 * $outside_tiles}]]

  # Channels between neighbouring tiles
  puts $file ""
  puts $file "Channels"
  set widest 0
  for {set t 0} {$t < [dict size $tiles] - 1} {incr t} {
    set west [[[dict get $tiles $t] getBBox] xMax]
    set east [[[dict get $tiles [expr {$t + 1}]] getBBox] xMin]
    set width [expr {double($east - $west) / $dbu}]
    set widest [expr {max($widest, $width)}]
    puts $file [format "  tile %d to %d %10.3f um" $t [expr {$t + 1}] $width]
  }
  puts $file [format "  %-12s %10.3f um" widest $widest]

  # Macros
  puts $file ""
  puts $file "Macros"
  foreach inst [concat [dict values $tiles] [top_sram_list $srams]] {
    set box [$inst getBBox]
    puts $file [format "  %-28s %-6s %10.3f %10.3f  %s" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getPlacementStatus]]
  }

  # Pin sides against the plan's: streams west and east, the rest north
  puts $file ""
  puts $file "Pin sides"
  set sides {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side south
    }
    set name [$bterm getName]
    if {[string match wt_* $name] || [string match act_* $name]} {
      set planned west
    } elseif {[string match res_* $name]} {
      set planned east
    } else {
      set planned north
    }
    dict incr sides "$planned $side"
    if {$side ne $planned} {
      lappend misplaced $name
    }
  }
  dict for {pair pins} $sides {
    lassign $pair planned side
    puts $file [format "  planned %-6s placed %-6s %5d pins" $planned $side $pins]
  }
  puts $file [format "  %-34s %d" "pins off their planned side" [llength $misplaced]]
  foreach name $misplaced {
    puts $file "    $name"
  }
  close $file
}
