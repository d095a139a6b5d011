# ---------------------------------------------------------------------------
# clock_cells.tcl
# Clock cell places, SRAM taps and the tile match
# ---------------------------------------------------------------------------

# ===========================================================================
# Places
# ===========================================================================

# Lower left corner {x y} in microns that centres a cell of master in the
# channel east of tile t, depth rows below the top of the core
proc clock_spot {tiles t master depth} {
  set block [ord::get_db_block]
  set site  [[lindex [$block getRows] 0] getSite]
  set west  [[[dict get $tiles $t] getBBox] xMax]
  set east  [[[dict get $tiles [expr {$t + 1}]] getBBox] xMin]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x [top_snap [expr {($west + $east - $width) / 2}] [$site getWidth]]
  set y [expr {[[$block getCoreArea] yMax] - ($depth + 1) * [$site getHeight]}]
  return [list [top_microns $x] [top_microns $y]]
}

# Places a cell at spot in the orientation of the row there, and locks it
proc clock_fix {inst spot} {
  set y [top_um [lindex $spot 1]]
  set orientation R0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orientation [$row getOrient]
      break
    }
  }
  place_inst -name [$inst getName] -location $spot -orientation $orientation -status LOCKED
}

# Rows below the top of the core to the lowest clock cell between x0 and x1
proc clock_depth {block x0 x1} {
  set top [[$block getCoreArea] yMax]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set depth 0
  foreach inst [$block getInsts] {
    if {![string match clk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1} continue
    set depth [expr {max($depth, ($top - $y) / $height - 1)}]
  }
  return $depth
}

# Tries each master of cells on a new cell and keeps the one for which the
# command cost returns the least; returns that cost
proc clock_best_size {cell cells estimate cost} {
  set best_master ""
  foreach master $cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics $estimate
    set value [{*}$cost]
    if {$best_master eq "" || $value < $best_value} {
      set best_master $master
      set best_value $value
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics $estimate
  return $best_value
}

# ===========================================================================
# Tree structure
# ===========================================================================

# The H-tree's root and its loads: the first cell towards the tiles and the
# first towards the engine's registers
proc clock_root_loads {block} {
  set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  set loads [dict create root $root]
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set first [$iterm getInst]
    set side engine
    set insts [list $first]
    while {[llength $insts]} {
      set insts [lassign $insts inst]
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] getName] eq "mxu_tile"} {
          set side tile
          set insts {}
          break
        }
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend insts [$load getInst]
        }
      }
    }
    dict set loads $side $first
  }
  return $loads
}

# Buffers of the tree under net, down to the clock gates, which stay out,
# since the SRAMs must see the free-running clock
proc clock_free_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend nets [$output getNet]
    }
  }
  return $found
}

# A buffer that drives registers is a leaf of the tree, whose registers
# would come later by an SRAM pair's load
proc clock_drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

proc clock_pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ===========================================================================
# SRAM taps
# ===========================================================================

# {buffer arrival} of the branch buffers of the engine's free-running tree
# that the SRAM pairs may hang from; the flow's own clock cells, named
# clk_*, stay out
proc clock_sram_sources {block} {
  set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  set arrivals {}
  foreach inst [clock_free_buffers [[$root findITerm Y] getNet]] {
    if {[string match clk_* [$inst getName]] || [clock_drives_registers $inst]} continue
    set arrival [clock_pin_arrival "[$inst getName]/Y" slow]
    if {$arrival ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

# Nearby buffer whose output arrival comes closest to time. Being late
# costs four times as much as being early, which delay cells make up.
proc clock_sram_source {arrivals x y reach time} {
  set best ""
  set best_cost 0
  dict for {inst arrival} $arrivals {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance > $reach} continue
    set cost [expr {$arrival > $time ? 4 * ($arrival - $time) : $time - $arrival}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

# The source for time within reach, which doubles, up to four times, while
# none near enough comes in time
proc clock_sram_reach {arrivals x y reach time} {
  foreach scale {1 2 4} {
    set source [clock_sram_source $arrivals $x $y [expr {$scale * $reach}] $time]
    if {$source ne "" && [dict get $arrivals $source] <= $time} break
  }
  return $source
}

# Hangs the buffer of an SRAM pair, whose input is open, from the source
# that brings the pair's pins to time: the first source by its arrival, the
# second by that less the pair's own delay behind it. A cell beside the
# source takes the wire to the pair, so that the source's own registers
# see no more than its input; further delay cells at the pair make up what
# is left. Returns the delay cells.
proc clock_tap_sram {pair buffer arrivals reach time cells window limit estimate} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set pins [clock_pin_names $pins]
  lassign [$buffer getLocation] x y
  set source [clock_sram_reach $arrivals $x $y $reach $time]
  if {$source eq ""} {
    error "no free-running clock buffer within [top_microns [expr {4 * $reach}]] um of the $pair SRAM pair"
  }
  [$buffer findITerm A] connect [[$source findITerm Y] getNet]
  lassign [$source getLocation] source_x source_y
  set tap [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list "[$buffer getName]/A"] \
    -location [list [top_microns $source_x] [top_microns $source_y]] \
    -buffer_name clk_sram_${pair}_delay -net_name clk_sram_${pair}_delay]
  set cost [list apply {{pins time} { expr {abs([clock_mean $pins slow] - $time)} }} $pins $time]
  set error [clock_best_size $tap $cells $estimate $cost]

  set behind [expr {[clock_mean $pins slow] - [dict get $arrivals $source]}]
  set better [clock_sram_reach $arrivals $x $y $reach [expr {$time - $behind}]]
  if {$better ne $source} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect [[$better findITerm Y] getNet]
    lassign [$better getLocation] source_x source_y
    $tap setLocation $source_x $source_y
    set source $better
    set error [clock_best_size $tap $cells $estimate $cost]
  }

  set added [list $tap]
  while {[clock_mean $pins slow] < $time - $window && [llength $added] < $limit} {
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list "[$buffer getName]/A"] \
      -location [list [top_microns $x] [top_microns $y]] \
      -buffer_name clk_sram_${pair}_delay -net_name clk_sram_${pair}_delay]
    set new_error [clock_best_size $cell $cells $estimate $cost]
    if {$new_error >= $error} {
      remove_buffers [$cell getName]
      estimate_parasitics $estimate
      break
    }
    set error $new_error
    lappend added $cell
  }
  puts [format "clock: %s SRAM pair from %s, %.1f ps against %.1f, %d delay cells" $pair \
    [$source getName] [clock_mean $pins slow] $time [llength $added]]
  return $added
}

# ===========================================================================
# Tile match
# ===========================================================================

# {worst difference, sum} of the engine registers' mean less the tile
# registers' mean (pin and insertion) at both corners
proc clock_match {engine_pins tile_names} {
  set worst 0.0
  set sum 0.0
  foreach corner {slow fast} {
    set tile [expr {[clock_mean $tile_names $corner] + [clock_tile_insertion $corner]}]
    set difference [expr {[clock_mean $engine_pins $corner] - $tile}]
    set worst [expr {max($worst, abs($difference))}]
    set sum [expr {$sum + $difference}]
  }
  return [list $worst $sum]
}

# Adds delay cells ahead of the tiles' side or the engine's side of the root,
# each of the size from cells that does best, while the worst difference
# over both corners falls and is over window; returns the new cells.
# Parasitics are estimated by estimate_parasitics with the given option.
proc clock_match_tiles {tiles cells window limit estimate} {
  set block [ord::get_db_block]
  set engine_pins [clock_engine_pins]
  set tile_names  [lmap {t inst} $tiles { string cat [$inst getName] /clk }]
  set loads [clock_root_loads $block]
  set middle [expr {[dict size $tiles] / 2 - 1}]
  set x0 [[[dict get $tiles $middle] getBBox] xMax]
  set x1 [[[dict get $tiles [expr {$middle + 1}]] getBBox] xMin]

  # The root's net and the cells behind it are held, and new cells go
  # between them, so they are freed until the match is done
  set root_net [[[dict get $loads root] findITerm Y] getNet]
  set held [list [$root_net getName]]
  foreach side {tile engine} {
    lappend held [[dict get $loads $side] getName]
  }
  unset_dont_touch $held

  set added {}
  lassign [clock_match $engine_pins $tile_names] worst sum
  while {$worst > $window && [llength $added] < $limit} {
    set side [expr {$sum > 0 ? "tile" : "engine"}]
    set load [dict get $loads $side]
    set spot [clock_spot $tiles $middle [lindex $cells 0] [expr {[clock_depth $block $x0 $x1] + 1}]]
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list "[$load getName]/A"] \
      -buffer_name clk_match_delay -net_name clk_match_delay -location $spot]
    clock_fix $cell $spot
    set new_worst [clock_best_size $cell $cells $estimate \
      [list apply {{engine_pins tile_names} { lindex [clock_match $engine_pins $tile_names] 0 }} \
        $engine_pins $tile_names]]
    if {$new_worst >= $worst} {
      remove_buffers [$cell getName]
      estimate_parasitics $estimate
      break
    }
    lassign [clock_match $engine_pins $tile_names] worst sum
    lappend added $cell
    dict set loads $side $cell
  }
  foreach cell $added {
    lappend held [$cell getName] [[[$cell findITerm Y] getNet] getName]
  }
  set_dont_touch $held
  return $added
}

# ===========================================================================
# Tree repair
# ===========================================================================

# Evens out the engine's tree with the command repair, with the tiles' side
# of the root and the SRAM pairs taken off for the while, since their
# offsets are on purpose and would bound the repair. The SRAM pairs then
# hang from the tree again, and the engine is matched to the tiles again.
proc clock_repair {repair tiles settings estimate} {
  set block [ord::get_db_block]
  set loads [clock_root_loads $block]
  set root_net [[[dict get $loads root] findITerm Y] getNet]
  set tile_side [dict get $loads tile]

  # SRAM pair buffers by pair, and their delay cells
  set buffers {}
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clk_sram_*_delay* [$inst getName]]} {
      lappend delays [$inst getName]
    } elseif {[string match clk_sram_* [$inst getName]]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {(weight|act|output)_sram(\d?)_} [[$iterm getInst] getName] -> kind bank]} {
          dict set buffers $kind$bank $inst
        }
      }
    }
  }
  set held [list [$root_net getName] [$tile_side getName] {*}$delays]
  dict for {pair buffer} $buffers {
    lappend held [$buffer getName]
  }
  unset_dont_touch $held
  if {[llength $delays]} {
    remove_buffers {*}$delays
  }
  [$tile_side findITerm A] disconnect
  dict for {pair buffer} $buffers {
    [$buffer findITerm A] disconnect
  }

  {*}$repair
  estimate_parasitics $estimate

  set engine_pins [clock_engine_pins]
  set time [expr {[clock_mean $engine_pins slow] - [dict get $settings advance]}]
  set sources [clock_sram_sources $block]
  set cells {}
  dict for {pair buffer} $buffers {
    lappend cells {*}[clock_tap_sram $pair $buffer $sources [top_um [dict get $settings reach]] $time \
      [dict get $settings cells] [dict get $settings window] [dict get $settings limit] $estimate]
  }
  [$tile_side findITerm A] connect $root_net
  estimate_parasitics $estimate

  foreach inst [concat [dict values $buffers] $cells] {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm Y] getNet] getName]
  }
  set_dont_touch [list [$root_net getName] [$tile_side getName]]

  set added [clock_match_tiles $tiles [dict get $settings cells] [dict get $settings window] \
    [dict get $settings limit] $estimate]
  puts [format "clock: %d SRAM delay cells, %d match delay cells added" [llength $cells] [llength $added]]
}
