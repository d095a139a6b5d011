# ---------------------------------------------------------------------------
# tile_scan_stitch.tcl
# Eight scan chains stitched by location, one per band
# ---------------------------------------------------------------------------

source flow/load.tcl

set block  [ord::get_db_block]
set chains $::env(TILE_BANDS)

# Finds the net on an instance pin or port, making one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Scan flops from north to south, cut into chains of equal length, so that
# chain c lies in band c. Inside a chain the order snakes west and east in
# stripes of ten rows, from the north.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stripe     [expr {10 * $row_height}]

# With a branch penalty set, a chain instead walks from its scan_in pin to
# the nearest flop left each step, where a flop behind another clock gate
# counts the penalty further away. Consecutive flops then mostly share a
# leaf of the tree, so their hold needs no buffer in shift mode.
set penalty ""
if {[info exists ::env(TILE_SCAN_BRANCH_PENALTY)] && $::env(TILE_SCAN_BRANCH_PENALTY) ne ""} {
  set penalty [expr {round($::env(TILE_SCAN_BRANCH_PENALTY) * [$block getDbUnitsPerMicron])}]
}

proc branch_walk {members x y penalty} {
  foreach flop $members {
    set branch([lindex $flop 0]) [[[lindex $flop 0] findITerm CLK] getNet]
  }
  set here ""
  set order {}
  while {[llength $members]} {
    set best_cost ""
    set index 0
    foreach flop $members {
      lassign $flop inst fx fy
      set cost [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$here ne "" && $branch($inst) ne $here} {
        incr cost $penalty
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend order $inst
    set here $branch($inst)
    set members [lreplace $members $best $best]
  }
  return $order
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first   [expr {$chain * $count / $chains}]
  set last    [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  set top     [lindex $members 0 2]

  if {$penalty ne ""} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set order($chain) [branch_walk $members [$pin xMin] [$pin yMin] $penalty]
    continue
  }

  set stripes {}
  foreach flop $members {
    dict lappend stripes [expr {($top - [lindex $flop 2]) / $stripe}] $flop
  }
  set order($chain) {}
  foreach index [lsort -integer [dict keys $stripes]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 [dict get $stripes $index]] {
      lappend order($chain) [lindex $flop 0]
    }
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Each flop's QN feeds the next flop's SI, so the chain inverts at every
# stage. The last flop feeds a lock-up latch beside the scan_out pin, on the
# root clock net, which holds scan_out through the high phase, so that the
# next tile may be clocked late by up to half a period. The wire from the
# band to the latch then has until the latch opens.
set latch_master [[ord::get_db] findMaster $::env(TILE_LOCKUP_LATCH)]
set clock_net    [port_net clk]
set core         [$block getCoreArea]

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order($chain) {
    [$flop findITerm SI] connect $previous
    set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # The RTL ties scan_out low, each bit by a tie cell of its own
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  set pin   [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D]   connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q]   connect $out_net
  $latch setLocation [$pin xMin] [expr {[$core yMax] - 2 * $row_height}]
  $latch setPlacementStatus PLACED
}

global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $reports/$stage.txt w]
puts $report [format "%-6s %6s  %-40s %s" chain flops first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report [format "%-6d %6d  %-40s %s" $chain [llength $order($chain)] \
    [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report

save_stage
