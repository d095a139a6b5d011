# ---------------------------------------------------------------------------
# clock.tcl
# Engine clock H-tree, engine register trees and SRAM taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]
set tiles [top_tiles $block]
set srams [top_srams $block]
set tile_count [dict size $tiles]

set root_cell      [top_setting TOP_CLOCK_ROOT_CELL   BUFx16f_ASAP7_75t_L]
set branch_cell    [top_setting TOP_CLOCK_BRANCH_CELL BUFx12f_ASAP7_75t_L]
set leaf_cell      [top_setting TOP_CLOCK_LEAF_CELL   BUFx12f_ASAP7_75t_L]
set tap_cell       [top_setting TOP_CLOCK_TAP_CELL    BUFx12f_ASAP7_75t_L]
set delay_cell     [top_setting TOP_CLOCK_DELAY_CELL  BUFx4f_ASAP7_75t_L]
set tile_insertion [top_setting TOP_TILE_INSERTION    250]
set sram_advance   [top_setting TOP_SRAM_ADVANCE      40]
set match_window   [top_setting TOP_CLOCK_MATCH       10]
set delay_limit    [top_setting TOP_CLOCK_DELAY_LIMIT 24]

# ===========================================================================
# Procedures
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

proc clock_pin_names {iterms} {
  return [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Mean late arrival of the rising edge at the pins, in time units
proc clock_mean {iterms} {
  set sum 0.0
  foreach pin [clock_pin_names $iterms] {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

# {net arrival} of the buffered tree under net, and the sequential pins that
# hang from it, clock gates included
proc clock_tree {net} {
  set found {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set found $net [clock_mean [list [clock_driver $net]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $found $sinks]
}

proc clock_tap_net {taps group} {
  return [[[dict get $taps $group] findITerm Y] getNet]
}

# Delay cells after the driver of net until the sinks' mean arrival is
# within the window of the target, at most limit of them; returns the cells
proc clock_delay {net sinks target window cell spot limit} {
  set cells {}
  while {[clock_mean $sinks] < $target - $window && [llength $cells] < $limit} {
    set new [insert_buffer -buffer_cell $cell -net $net -location $spot \
      -buffer_name [string cat $net _delay] -net_name [string cat $net _delay]]
    lappend cells $new
    estimate_parasitics -placement
  }
  return $cells
}

# ===========================================================================
# Sinks
# ===========================================================================

set clock_net [[$block findBTerm clk] getNet]
set tile_pins [lmap {t inst} $tiles { $inst findITerm clk }]
set sram_pins [lmap inst [top_sram_list $srams] { $inst findITerm clk }]
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || [$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}

# ===========================================================================
# H-tree
# ===========================================================================

# Root in the middle channel under the clk pin, branches two channels to
# either side, and leaves in every second channel, each between the two tile
# pins that it drives. All spurs at one level have the same length.
set middle [expr {$tile_count / 2 - 1}]
set middle_depth 0
set spot [clock_spot $tiles $middle $root_cell $middle_depth]
set root [insert_buffer -buffer_cell $root_cell -net [$clock_net getName] \
  -buffer_name clk_root -net_name clk_root -location $spot]
clock_fix $root $spot

set htree [list $root]
set branches {}
foreach {side first} {west 0 east 4} {
  set pins [lrange $tile_pins $first [expr {$first + 3}]]
  set spot [clock_spot $tiles [expr {$first + 1}] $branch_cell 0]
  set branch [insert_buffer -buffer_cell $branch_cell -load_pins [clock_pin_names $pins] \
    -buffer_name clk_branch_$side -net_name clk_branch_$side -location $spot]
  clock_fix $branch $spot
  lappend htree $branch
  lappend branches $branch
  foreach t [list $first [expr {$first + 2}]] {
    set pins [lrange $tile_pins $t [expr {$t + 1}]]
    set spot [clock_spot $tiles $t $leaf_cell 0]
    set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins [clock_pin_names $pins] \
      -buffer_name clk_leaf_$t -net_name clk_leaf_$t -location $spot]
    clock_fix $leaf $spot
    lappend htree $leaf
  }
}

# The H-tree's nets run at double width and spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach inst $htree {
  set net [[[$inst findITerm Y] getNet] getName]
  assign_ndr -ndr clock_trunk -net $net
}

# ===========================================================================
# Engine taps and trees
# ===========================================================================

# The engine hangs from the root through three taps under it: the
# free-running registers, the clock gates and the SRAMs. Each gets a tree of
# its own and can be delayed on its own.
set taps {}
foreach {group pins} [list free $free_pins gates $gate_pins srams $sram_pins] {
  set spot [clock_spot $tiles $middle $tap_cell [incr middle_depth]]
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins [clock_pin_names $pins] \
    -buffer_name clk_engine_$group -net_name clk_engine_$group -location $spot]
  clock_fix $tap $spot
  dict set taps $group $tap
}

# Every gated clock gets a tree of its own, since the builder leaves unlisted
# nets behind a gate as they are.
set tree_roots [lmap group {free gates srams} { [clock_tap_net $taps $group] getName }]
lappend tree_roots [[[$block findBTerm aclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_roots -no_inverters {*}$::env(CLOCK_BOUNDS)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Insertion match
# ===========================================================================

# Gated groups among themselves: delay cells behind each gate up to the
# latest group
set gates {}
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  set net [[$inst findITerm GCLK] getNet]
  dict set gates $inst [list [$net getName] [lindex [clock_tree $net] 1]]
}
set latest 0.0
dict for {inst group} $gates {
  set latest [expr {max($latest, [clock_mean [lindex $group 1]])}]
}
set delay_cells {}
dict for {inst group} $gates {
  lassign [$inst getLocation] x y
  lappend delay_cells {*}[clock_delay {*}$group $latest $match_window $delay_cell \
    [list [top_microns $x] [top_microns $y]] $delay_limit]
}

# Taps against each other: the free-running and gated registers meet at the
# later of the two, and the SRAMs come the advance ahead of them, because the
# SRAM wants 50 ps of hold on every input. Delay cells follow each tap,
# stacked down the middle channel.
set gated_registers {}
dict for {inst group} $gates {
  lappend gated_registers {*}[lindex $group 1]
}
set free_registers [lindex [clock_tree [clock_tap_net $taps free]] 1]
set engine_registers [concat $free_registers $gated_registers]
set engine_arrival [expr {max([clock_mean $free_registers], [clock_mean $gated_registers])}]
foreach {group sinks target} [list \
    free  $free_registers  $engine_arrival \
    gates $gated_registers $engine_arrival \
    srams $sram_pins       [expr {$engine_arrival - $sram_advance}]] {
  set net [[clock_tap_net $taps $group] getName]
  set count 0
  while {[clock_mean $sinks] < $target - $match_window && [incr count] <= $delay_limit} {
    set spot [clock_spot $tiles $middle $delay_cell [incr middle_depth]]
    set cell [insert_buffer -buffer_cell $delay_cell -net $net -location $spot \
      -buffer_name [string cat $net _delay] -net_name [string cat $net _delay]]
    clock_fix $cell $spot
    lappend delay_cells $cell
    estimate_parasitics -placement
  }
}

# Engine against tiles: the tiles' registers see their pin's arrival plus
# the tile's own insertion delay. An early engine gets delay cells ahead of
# all three taps, a late one ahead of both branches of the H-tree.
set tile_target [expr {[clock_mean $tile_pins] + $tile_insertion}]
set engine_arrival [clock_mean $engine_registers]
set count 0
while {abs($engine_arrival - $tile_target) > $match_window && [incr count] <= $delay_limit} {
  set loads [expr {$engine_arrival < $tile_target ? [dict values $taps] : $branches}]
  set spot [clock_spot $tiles $middle $delay_cell [incr middle_depth]]
  set cell [insert_buffer -buffer_cell $delay_cell \
    -load_pins [lmap inst $loads { string cat [$inst getName] /A }] \
    -buffer_name clk_match_delay -net_name clk_match_delay -location $spot]
  clock_fix $cell $spot
  lappend delay_cells $cell
  estimate_parasitics -placement
  set tile_target [expr {[clock_mean $tile_pins] + $tile_insertion}]
  set engine_arrival [clock_mean $engine_registers]
}

# ===========================================================================
# Fixed from here on
# ===========================================================================

foreach inst [concat $htree [dict values $taps] $delay_cells] {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm Y] getNet] getName]
}

set gated_means {}
dict for {inst group} $gates {
  lappend gated_means [clock_mean [lindex $group 1]]
}
puts [format "clock: tile pins %.1f, tile registers %.1f (insertion %s)" \
  [clock_mean $tile_pins] $tile_target $tile_insertion]
puts [format "clock: engine registers %.1f, free-running %.1f, gated %.1f to %.1f" \
  $engine_arrival [clock_mean $free_registers] \
  [tcl::mathfunc::min {*}$gated_means] [tcl::mathfunc::max {*}$gated_means]]
puts [format "clock: SRAM clock pins %.1f, %d delay cells" [clock_mean $sram_pins] [llength $delay_cells]]
