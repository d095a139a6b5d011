# ---------------------------------------------------------------------------
# clock.tcl
# Engine clock tree, tile H-tree and SRAM clock pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set tiles [top_tiles $block]
set srams [top_srams $block]
set tile_count [dict size $tiles]

set root_cell    $::env(TOP_CLOCK_ROOT_CELL)
set trunk_cell   $::env(TOP_CLOCK_TRUNK_CELL)
set sram_cell    $::env(TOP_CLOCK_SRAM_CELL)
set match_cells  $::env(TOP_CLOCK_MATCH_CELLS)
set match_window $::env(TOP_CLOCK_MATCH)
set delay_limit  $::env(TOP_CLOCK_DELAY_LIMIT)

# One buffer of master at spot that drives the given pins, locked there
proc clock_buffer {master pins name spot} {
  set inst [insert_buffer -buffer_cell $master -load_pins $pins \
    -buffer_name $name -net_name $name -location $spot]
  clock_fix $inst $spot
  return $inst
}

# ===========================================================================
# Sinks
# ===========================================================================

set clock_net  [[$block findBTerm clk] getNet]
set tile_pins  [lmap {t inst} $tiles { $inst findITerm clk }]
set sram_pairs {}
dict for {pair halves} $srams {
  dict set sram_pairs $pair [lmap half {lo hi} { [dict get $halves $half] findITerm clk }]
}

# The tiles and the SRAMs leave the net while the engine's tree is built, so
# that the tree builder balances the engine's registers and clock gates
# alone and puts no macro on a tree of its own. Both come back on the
# structures below.
foreach iterm [concat $tile_pins {*}[dict values $sram_pairs]] {
  $iterm disconnect
}

# ===========================================================================
# Engine tree
# ===========================================================================

# One tree for the free-running registers and the clock gates, whose
# branches the builder balances, and one for aclk
clock_tree_synthesis \
  -root_buf $::env(TOP_CLOCK_TREE_ROOT_CELL) \
  -buf_list $::env(TOP_CLOCK_TREE_CELLS) \
  -no_inverters \
  {*}$::env(TOP_CLOCK_BOUNDS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set engine_pins [clock_engine_pins]
lassign [clock_spread $engine_pins slow] early mean late
puts [format "clock: engine tree %.1f ps, %.1f to %.1f" $mean $early $late]

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# Each SRAM pair gets a buffer of its own in its pin channel, hung from a
# branch of the free-running part of the engine's tree that brings the pair
# the advance ahead of the registers' mean, because fakeram_256x128 wants
# 50 ps of hold on every input. Joining the tree at a branch keeps the
# common path long, so that little of the advance is lost to derates.
set sram_time [expr {[clock_mean $engine_pins slow] - $::env(TOP_SRAM_ADVANCE)}]
set sources [clock_sram_sources $block]
set reach [top_um $::env(TOP_SRAM_CLOCK_REACH)]
set sram_buffers {}
set sram_cells {}
dict for {pair pins} $sram_pairs {
  lassign [clock_pin_centre $pins] x y
  set spot [list [top_microns $x] [top_microns $y]]
  set net [odb::dbNet_create $block clk_sram_${pair}_open]
  foreach iterm $pins {
    $iterm connect $net
  }
  set buffer [insert_buffer -buffer_cell $sram_cell -load_pins [clock_pin_names $pins] \
    -location $spot -buffer_name clk_sram_$pair -net_name clk_sram_$pair]
  [$buffer findITerm A] disconnect
  odb::dbNet_destroy $net
  lappend sram_buffers $buffer
  lappend sram_cells {*}[clock_tap_sram $pair $buffer $sources $reach $sram_time \
    $match_cells $match_window $delay_limit -placement]
}
puts [format "clock: engine registers %.1f to %.1f ps with the SRAMs" \
  {*}[lreplace [clock_spread $engine_pins slow] 1 1]]

# ===========================================================================
# H-tree
# ===========================================================================

# The root stands in the middle channel under the clk pin and drives the
# engine's tree and the trunk of the H-tree. The trunk feeds a mid buffer
# two channels to either side, each of which feeds two leaves, and each leaf
# drives the tile pins on its two sides. All spurs of one level have the
# same length.
foreach iterm $tile_pins {
  $iterm connect $clock_net
}
set middle [expr {$tile_count / 2 - 1}]
set spot [clock_spot $tiles $middle $root_cell 0]
set root [insert_buffer -buffer_cell $root_cell -net [$clock_net getName] \
  -buffer_name clk_root -net_name clk_root -location $spot]
clock_fix $root $spot
set htree [list $root]

set leaves {}
foreach t [lsearch -all -inline -regexp [dict keys $tiles] {^[0246]$}] {
  set pins [clock_pin_names [lrange $tile_pins $t [expr {$t + 1}]]]
  set leaf [clock_buffer $trunk_cell $pins clk_leaf_$t [clock_spot $tiles $t $trunk_cell 0]]
  dict set leaves $t $leaf
  lappend htree $leaf
}
set mids {}
foreach {side channel first second} {west 1 0 2 east 5 4 6} {
  set pins [lmap t [list $first $second] { string cat [[dict get $leaves $t] getName] /A }]
  set mid [clock_buffer $trunk_cell $pins clk_mid_$side [clock_spot $tiles $channel $trunk_cell 0]]
  lappend mids $mid
  lappend htree $mid
}
set pins [lmap inst $mids { string cat [$inst getName] /A }]
set trunk [clock_buffer $trunk_cell $pins clk_trunk [clock_spot $tiles $middle $trunk_cell 1]]
lappend htree $trunk

# The H-tree's nets run at double width and spacing
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach inst $htree {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
estimate_parasitics -placement

# ===========================================================================
# Insertion match
# ===========================================================================

# The tiles' registers see their pin's arrival plus the tile's own
# insertion delay. The engine's tree has more wire than the tiles' path and
# gains less at the fast corner, so the match takes the smaller of the two
# corners' worst differences. A late engine gets delay cells ahead of the
# trunk, stacked down the middle channel, and an early one ahead of its own
# tree.
set delay_cells [clock_match_tiles $tiles $match_cells $match_window $delay_limit -placement]

# ===========================================================================
# Fixed from here on
# ===========================================================================

foreach inst [concat $htree $sram_buffers $sram_cells] {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm Y] getNet] getName]
}

set tile_names [clock_pin_names $tile_pins]
foreach corner {slow fast} {
  puts [format "clock: %s tile pins %.1f, tile registers %.1f, engine registers %.1f" $corner \
    [clock_mean $tile_names $corner] \
    [expr {[clock_mean $tile_names $corner] + [clock_tile_insertion $corner]}] \
    [clock_mean $engine_pins $corner]]
}
puts [format "clock: %d match delay cells, %d SRAM delay cells" [llength $delay_cells] [llength $sram_cells]]
