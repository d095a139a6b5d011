# ---------------------------------------------------------------------------
# queries.tcl
# Engine queries, units and placement steps
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings and units
# ===========================================================================

# A setting from the environment, else its default
proc top_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc top_um {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc top_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Nearest multiple of grid, in database units
proc top_snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc top_snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc top_lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# ===========================================================================
# Queries
# ===========================================================================

# {index instance} of the tile instances, from g_tile[t].u_tile
proc top_tiles {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "tile instance [$inst getName] has no index"
    }
    dict set tiles $index $inst
  }
  if {[dict size $tiles] == 0} {
    error "no mxu_tile instance"
  }
  return [dict create {*}[lsort -integer -stride 2 -index 0 $tiles]]
}

# {pair {lo instance hi instance}} of the SRAMs: weight0, weight1, act0,
# act1 and output, from names such as u_weight_sram1_hi
proc top_srams {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {(weight|act|output)_sram(\d?)_(lo|hi)} [$inst getName] -> kind bank half]} {
      error "SRAM instance [$inst getName] fits no pair"
    }
    dict set srams $kind$bank $half $inst
  }
  foreach pair {weight0 weight1 act0 act1 output} {
    foreach half {lo hi} {
      if {![dict exists $srams $pair $half]} {
        error "no SRAM for $pair $half"
      }
    }
  }
  return $srams
}

proc top_sram_list {srams} {
  set insts {}
  dict for {pair halves} $srams {
    lappend insts {*}[dict values $halves]
  }
  return $insts
}

# Port names that match a pattern, and a bus's bits from 0 up
proc top_ports {pattern} {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc top_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ===========================================================================
# Placement
# ===========================================================================

proc top_place_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [top_microns $x] [top_microns $y]]
  $inst setPlacementStatus FIRM
}

# Pins of names spread evenly on a side edge at x, from y0 to y1 in microns,
# alternating between M4 and M6
proc top_spread_pins {names x y0 y1} {
  set step [expr {($y1 - $y0) / max(1, [llength $names] - 1)}]
  set layers {M4 M6}
  set i 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$i % 2}]] \
      -location [list $x [expr {$y0 + $i * $step}]] -force_to_die_boundary
    incr i
  }
}

# An inclusive fence that holds insts, which other cells may share
proc top_fence {block name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Registers of the clk reset synchronizer
proc top_clk_reset_sync {block} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_clk_reset_sync\W} [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Puts the row pipeline's registers back into their fences, for steps such
# as the scan swap that replace instances
proc top_fence_rejoin {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![regexp {u_row_pipe\W+g_stage\\?\[(\d+)\\?\]} [$inst getName] -> pipe_stage]} continue
    set group [$block findGroup "row_pipe_stage$pipe_stage"]
    if {$group eq "NULL" || [$inst getGroup] eq $group} continue
    $group addInst $inst
    incr joined
  }
  return $joined
}

# Takes the buffers that repair puts behind a fenced register out of its
# fence, so that they can stand along their nets
proc top_fence_clean {block} {
  set freed 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isSequential]} {
        $group removeInst $inst
        incr freed
      }
    }
  }
  return $freed
}

# Places the clk reset synchronizer's registers in the top rows of its
# fence, one a row from the first stage down, and fixes them there in place
# of the fence, because repair buffers would join the fence and be pulled
# back to it
proc top_lock_reset_sync {block} {
  set region [$block findRegion clk_reset_sync]
  if {$region eq "NULL"} {
    error "no clk_reset_sync fence"
  }
  set box [lindex [$region getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
        && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      lappend rows [list $row [$row_box yMin]]
    }
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  set flops [lmap pair [lsort -index 0 [lmap inst [top_clk_reset_sync $block] {
    list [$inst getName] $inst
  }]] { lindex $pair 1 }]
  set group [$block findGroup clk_reset_sync]
  foreach flop $flops pair $rows {
    if {$flop eq ""} break
    lassign $pair row y
    # Clear of the endcap at the west end of the row
    set site [$row getSite]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double([top_um 1.0]) / [$site getWidth])) * [$site getWidth]}]
    if {[$flop getGroup] ne "NULL"} {
      [$flop getGroup] removeInst $flop
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  return [llength $flops]
}

# Buffers between one tile's e_ pins and the next tile's w_ pins, by name
proc top_hop_buffers {block} {
  set tiles [top_tiles $block]
  set buffers {}
  dict for {t tile} $tiles {
    if {$t == [dict size $tiles] - 1} continue
    foreach iterm [$tile getITerms] {
      if {![$iterm isOutputSignal] || ![string match e_* [[$iterm getMTerm] getName]]} continue
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
          lappend buffers [$inst getName]
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $buffers
}

# Nets from one tile's e_ pins to the next tile's w_ pins
proc top_hop_nets {block} {
  set tiles [top_tiles $block]
  set nets {}
  dict for {t tile} $tiles {
    if {$t == [dict size $tiles] - 1} continue
    foreach iterm [$tile getITerms] {
      if {[$iterm isOutputSignal] && [string match e_* [[$iterm getMTerm] getName]]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Puts a buffer of master right behind each input port whose net meets
# logic or more than one cell, since repairs after buffer_ports merge some
# port buffers into the logic; a buffer or delay cell of its own counts.
# Returns the count.
proc top_buffer_inputs {block master} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set spot [list [top_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [top_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $master -net [$net getName] -location $spot \
      -buffer_name input_port -net_name input_port
    incr count
  }
  return $count
}
