# ---------------------------------------------------------------------------
# stage_scan_stitch.tcl
# Engine scan chains through the tiles and by domain
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/top/queries.tcl

set block [ord::get_db_block]
set tiles [top_tiles $block]
set tile_count [dict size $tiles]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ===========================================================================
# Procedures
# ===========================================================================

# The net of a name, made if there is none
proc chain_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc flop_output {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [chain_net "[$flop getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [chain_net $name]
  }
  return [$bterm getNet]
}

# The clock port behind a register's clock pin, through clock gates and
# buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock gate that a register's clock pin hangs from, or free for the
# free-running clock
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

proc flop_x {flop} {
  return [lindex [$flop getLocation] 0]
}

proc flop_y {flop} {
  return [lindex [$flop getLocation] 1]
}

# Flops in stripes of ten rows, north to south, each stripe taken west to
# east and back in turn
proc stripes_south {flops {east_first 0}} {
  set stripe [expr {10 * $::row_height}]
  set top [tcl::mathfunc::max {*}[lmap flop $flops { flop_y $flop }]]
  set groups {}
  foreach flop $flops {
    dict lappend groups [expr {($top - [flop_y $flop]) / $stripe}] $flop
  }
  set order {}
  foreach index [lsort -integer [dict keys $groups]] {
    set direction [expr {($index + $east_first) % 2 ? "-decreasing" : "-increasing"}]
    set members [lmap flop [dict get $groups $index] { list $flop [flop_x $flop] }]
    foreach pair [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $pair 0]
    }
  }
  return $order
}

# A loop that starts and ends at the north edge near x: south through the
# half of the flops on the side of x, and back north through the other half,
# whose northern stripe ends on the side that faces x
proc north_loop {flops x} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap flop $flops { flop_x $flop }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set near {}
  set far {}
  foreach flop $flops {
    if {([flop_x $flop] < $middle) == ($x < $middle)} {
      lappend near $flop
    } else {
      lappend far $flop
    }
  }
  set near_xs [lmap flop $near { flop_x $flop }]
  set near_from_east [expr {abs($x - [tcl::mathfunc::max {*}$near_xs]) < abs($x - [tcl::mathfunc::min {*}$near_xs])}]
  set far_from_east [expr {$x >= $middle}]
  return [concat [stripes_south $near $near_from_east] [lreverse [stripes_south $far $far_from_east]]]
}

# The branch of the clock tree that a register hangs from: its clock gate,
# or free for the free-running clock
proc clock_branch {flop} {
  return [clock_group $flop]
}

# Flops by placement, from the point x y: each step takes the nearest flop
# left, where a flop on another clock branch counts penalty further away,
# so that the chain stays on one branch while that branch has a flop
# nearby. The search looks at bins of the die in rings around the last
# flop, and ends once a ring lies further than the best flop found.
proc placement_walk {flops x y penalty} {
  set bin [expr {5 * [$::block getDbUnitsPerMicron]}]
  set bins {}
  foreach flop $flops {
    dict lappend bins "[expr {[flop_x $flop] / $bin}] [expr {[flop_y $flop] / $bin}]" $flop
    set branch($flop) [clock_branch $flop]
  }
  set left [llength $flops]
  set here_branch ""
  set order {}
  while {$left} {
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    set best ""
    for {set ring 0} {$best eq "" || ($ring - 1) * $bin <= $best_cost} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {abs($i - $bx) != $ring && abs($j - $by) != $ring} continue
          if {![dict exists $bins "$i $j"]} continue
          foreach flop [dict get $bins "$i $j"] {
            set cost [expr {abs([flop_x $flop] - $x) + abs([flop_y $flop] - $y)}]
            if {$here_branch ne "" && $branch($flop) ne $here_branch} {
              set cost [expr {$cost + $penalty}]
            }
            if {$best eq "" || $cost < $best_cost} {
              set best $flop
              set best_cost $cost
            }
          }
        }
      }
    }
    set key "[expr {[flop_x $best] / $bin}] [expr {[flop_y $best] / $bin}]"
    set members [dict get $bins $key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set bins $key $members
    } else {
      dict unset bins $key
    }
    lappend order $best
    set x [flop_x $best]
    set y [flop_y $best]
    set here_branch $branch($best)
    incr left -1
  }
  return $order
}

# Connects SI of each flop in order from the net first, and returns the last
# flop's output net
proc stitch {first flops} {
  set previous $first
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [flop_output $flop]
  }
  return $previous
}

# As stitch, with a lock-up latch wherever the order changes clock branch.
# The latch hangs on the launching register's clock, opens in its low
# phase and so holds the shifted bit through the high phase: the next
# register may then be clocked up to half a period late or early, and the
# hop needs no hold buffers.
proc stitch_latched {first flops c} {
  set previous $first
  set last ""
  set latches 0
  foreach flop $flops {
    if {$last ne "" && [clock_branch $last] ne [clock_branch $flop]} {
      set latch [odb::dbInst_create $::block $::latch_master "scan_lockup_${c}_$latches"]
      [$latch findITerm D]   connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [chain_net "scan_lockup_${c}_${latches}_q"]
      [$latch findITerm Q]   connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SI] connect $previous
    set previous [flop_output $flop]
    set last $flop
  }
  set ::chain_latches($c) $latches
  return $previous
}

# ===========================================================================
# Tile chains
# ===========================================================================

# Chain lengths of one tile, from the tile's own stitch report
set tile_length {}
set file [open $::env(TOP_TILE_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain flops]} {
    dict set tile_length $chain $flops
  }
}
close $file
set tile_chains [dict size $tile_length]
if {$tile_chains == 0} {
  error "no tile chain lengths in $::env(TOP_TILE_CHAINS)"
}

# ===========================================================================
# Engine registers by domain and place
# ===========================================================================

set row_east [[[dict get $tiles [expr {$tile_count - 1}]] getBBox] xMax]
set east_flops {}
set clk_flops {}
set aclk_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk {
      if {[flop_x $inst] >= $row_east} {
        lappend east_flops $inst
      } else {
        lappend clk_flops $inst
      }
    }
    aclk {
      lappend aclk_flops $inst
    }
    default {
      error "[$inst getName] is clocked from $port"
    }
  }
}

# ===========================================================================
# Balance
# ===========================================================================

# Chains 0 to 7 take the east region's clk registers after tile 7, so that
# they end beside their ports above the east end of the row, and chain 8 the
# rest. The east registers are dealt out so that the chains through the
# tiles end as nearly equal as they can. All clk chains must lie within the
# balance of the longest.
set engine_chain $tile_chains
set aclk_chain   [expr {$tile_chains + 1}]
set through {}
for {set c 0} {$c < $tile_chains} {incr c} {
  dict set through $c [expr {$tile_count * [dict get $tile_length $c]}]
}
set shares [dict map {c length} $through { expr {0} }]
for {set i 0} {$i < [llength $east_flops]} {incr i} {
  set shortest 0
  dict for {c length} $through {
    if {$length + [dict get $shares $c] < [dict get $through $shortest] + [dict get $shares $shortest]} {
      set shortest $c
    }
  }
  dict incr shares $shortest
}

# East registers by bands from the north, chain 0 the northernmost, as the
# tile's chains lie
set east_sorted [lmap pair [lsort -integer -decreasing -index 1 \
  [lmap flop $east_flops { list $flop [flop_y $flop] }]] { lindex $pair 0 }]
set first 0
for {set c 0} {$c < $tile_chains} {incr c} {
  set count [dict get $shares $c]
  set suffix($c) [lrange $east_sorted $first [expr {$first + $count - 1}]]
  incr first $count
}

set lengths {}
for {set c 0} {$c < $tile_chains} {incr c} {
  lappend lengths [expr {[dict get $through $c] + [llength $suffix($c)]}]
}
lappend lengths [llength $clk_flops]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance  $::env(TOP_SCAN_BALANCE)
if {$shortest < (1.0 - $balance) * $longest} {
  error "clk chains of $shortest to $longest flops differ by over [expr {100 * $balance}]%"
}

# ===========================================================================
# Stitching
# ===========================================================================

# The RTL ties the tiles' scan inputs and the engine's scan outputs low, and
# leaves the tiles' scan outputs open
set tied_nets {}
foreach {t tile} $tiles {
  for {set c 0} {$c < $tile_chains} {incr c} {
    foreach pin [list "scan_in\[$c\]" "scan_out\[$c\]"] {
      set iterm [$tile findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend tied_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
}
for {set c 0} {$c <= $aclk_chain} {incr c} {
  set bterm [$block findBTerm "scan_out\[$c\]"]
  if {[$bterm getNet] ne "NULL"} {
    lappend tied_nets [[$bterm getNet] getName]
    $bterm disconnect
  }
}

# The last flop's output net drives the port, beside its own loads
proc chain_end {c net} {
  if {[llength [$net getBTerms]]} {
    error "chain $c ends on [$net getName], which drives a port already"
  }
  [$::block findBTerm "scan_out\[$c\]"] connect $net
}

# Chains 0 to 7: port, tile 0 to tile 7, east registers, port. Each tile's
# scan outputs leave through its own lock-up latch, which holds them through
# the high phase, so the next tile and the east registers need none.
for {set c 0} {$c < $tile_chains} {incr c} {
  set previous [port_net "scan_in\[$c\]"]
  foreach {t tile} $tiles {
    [$tile findITerm "scan_in\[$c\]"] connect $previous
    set previous [chain_net "[$tile getName]_scan_out_$c"]
    [$tile findITerm "scan_out\[$c\]"] connect $previous
  }
  if {[llength $suffix($c)] == 0} {
    error "chain $c has no east register before its port"
  }
  set out_pin [[lindex [[$block findBTerm "scan_out\[$c\]"] getBPins] 0] getBBox]
  set order($c) [north_loop $suffix($c) [expr {([$out_pin xMin] + [$out_pin xMax]) / 2}]]
  chain_end $c [stitch $previous $order($c)]
}

# Chain 8 takes the west region's registers by placement from its input
# port, then the row pipeline's registers in the channels from west to
# east, and leaves by its output port above the east end of the row. Chain
# 9 loops south and back north from its port. A chain must not end on a
# synchronizer's first stage, which would have the port capture a
# metastable value.
set latch_master [[ord::get_db] findMaster $::env(TOP_LOCKUP_LATCH)]
set penalty [expr {$::env(TOP_SCAN_BRANCH_PENALTY) * [$block getDbUnitsPerMicron]}]
set row_west [[[dict get $tiles 0] getBBox] xMin]
set west_flops {}
set channel_flops {}
foreach flop $clk_flops {
  if {[flop_x $flop] < $row_west} {
    lappend west_flops $flop
  } else {
    lappend channel_flops [list $flop [flop_x $flop]]
  }
}
set in_pin [[lindex [[$block findBTerm "scan_in\[$engine_chain\]"] getBPins] 0] getBBox]
set order($engine_chain) [concat \
  [placement_walk $west_flops [expr {([$in_pin xMin] + [$in_pin xMax]) / 2}] [$in_pin yMin] $penalty] \
  [lmap pair [lsort -integer -index 1 $channel_flops] { lindex $pair 0 }]]

set in_pin [[lindex [[$block findBTerm "scan_in\[$aclk_chain\]"] getBPins] 0] getBBox]
set order($aclk_chain) [north_loop $aclk_flops [expr {([$in_pin xMin] + [$in_pin xMax]) / 2}]]
set chain_latches($aclk_chain) 0

foreach c [list $engine_chain $aclk_chain] {
  if {[string match *stage1* [[lindex $order($c) end] getName]]} {
    set order($c) [linsert [lrange $order($c) 0 end-1] end-1 [lindex $order($c) end]]
  }
}
chain_end $engine_chain [stitch_latched [port_net "scan_in\[$engine_chain\]"] $order($engine_chain) $engine_chain]
chain_end $aclk_chain [stitch [port_net "scan_in\[$aclk_chain\]"] $order($aclk_chain)]

# Ties and port buffers that now drive nothing go
set swept 0
while {[llength $tied_nets]} {
  set tied_nets [lassign $tied_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tied_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  odb::dbNet_destroy $net
}

# The lock-up latches take the supplies by the grid's own rules
global_connect

# Global placement leaves cells over the rows' ends and the macros'
# keep-outs; the stitched placement is legalized, so that this stage's
# database is one that the floorplan checks can judge
detailed_placement
check_placement

# ===========================================================================
# Report
# ===========================================================================

# Each chain is traced from its input port to its output port again, with
# the tiles counted by their own chain lengths
proc trace_chain {c} {
  set net [[$::block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$c\]"} {
        return $length
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match {scan_in\[*\]} $pin] \
          || ($pin eq "D" && [string match *lockup* [[$iterm getInst] getName]])} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      error "chain $c: [llength $next] scan inputs on [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match *lockup* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[[lindex $next 0] getMTerm] getName] -> tile_chain
      incr length [dict get $::tile_length $tile_chain]
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
}

# Manhattan length of the engine's own hops, from flop to flop
proc hop_length {flops} {
  set length 0
  set last ""
  foreach flop $flops {
    if {$last ne ""} {
      incr length [expr {abs([flop_x $flop] - [flop_x $last]) + abs([flop_y $flop] - [flop_y $last])}]
    }
    set last $flop
  }
  return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

for {set c 0} {$c < $tile_chains} {incr c} {
  set chain_latches($c) 0
}

set report [open $reports/$stage.txt w]
puts $report [format "%-6s %7s %7s %7s %7s %7s %9s  %-44s %s" chain flops traced tiles engine latches hops_um first last]
for {set c 0} {$c <= $aclk_chain} {incr c} {
  set tile_flops [expr {$c < $tile_chains ? [dict get $through $c] : 0}]
  set first_name [expr {$c < $tile_chains ? "[[dict get $tiles 0] getName]/scan_in\[$c\]" : [[lindex $order($c) 0] getName]}]
  set length [expr {$tile_flops + [llength $order($c)]}]
  set traced [trace_chain $c]
  if {$traced != $length} {
    error "chain $c traces $traced flops against $length stitched"
  }
  puts $report [format "%-6d %7d %7d %7d %7d %7d %9.1f  %-44s %s" $c $length $traced $tile_flops [llength $order($c)] \
    $chain_latches($c) [hop_length $order($c)] $first_name [[lindex $order($c) end] getName]]
}
puts $report ""
puts $report [format "clk chains from %d to %d flops, %.1f%% apart; %d tie and port cells removed" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $swept]
close $report

save_stage
