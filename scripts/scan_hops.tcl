# ---------------------------------------------------------------------------
# scan_hops.tcl
# Buffers and lengths of the engine's scan hops
# ---------------------------------------------------------------------------

# Inputs
foreach lef $::env(HOPS_LEFS) {
  read_lef $lef
}
read_def $::env(HOPS_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold buffers are the ones that the timing repair names hold*
set hold_total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_total
  }
}

# ===========================================================================
# Tracing
# ===========================================================================

# The next link of chain c from net, breadth first through buffers: a
# list of the pin, or PORT, and the buffers passed
proc next_link {net c} {
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net buffers
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$c\]"} {
        return [list PORT $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" || $pin eq "scan_in\[$c\]" \
          || ($pin eq "D" && [string match *lockup* [$inst getName]])} {
        return [list $iterm $buffers]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
      }
    }
  }
  error "chain $c is lost behind [$net getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===========================================================================
# Report
# ===========================================================================

puts [format "%-6s %6s %7s %9s %8s %8s %9s" chain links latches hops_um buffers hold long_hops]
set c 0
while {[$block findBTerm "scan_in\[$c\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set links 0
  set latches 0
  set length 0
  set buffers 0
  set hold 0
  set long 0
  set last ""
  while {1} {
    lassign [next_link $net $c] iterm passed
    incr buffers [llength $passed]
    foreach buffer $passed {
      if {[string match hold* [$buffer getName]]} {
        incr hold
      }
    }
    if {$iterm eq "PORT"} break
    set inst [$iterm getInst]
    incr links
    if {[string match *lockup* [$inst getName]]} {
      incr latches
    }

    # Hops between the engine's own cells; a tile counts as a link only
    if {$last ne "" && ![[$inst getMaster] isBlock] && ![[$last getMaster] isBlock]} {
      lassign [location $last] x0 y0
      lassign [location $inst] x1 y1
      set hop [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set length [expr {$length + $hop}]
      if {$hop > 50.0} {
        incr long
      }
    }
    set last $inst
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm "scan_out\[$c\]"] getNet]
    } elseif {[string match *lockup* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts [format "%-6d %6d %7d %9.1f %8d %8d %9d" $c $links $latches $length $buffers $hold $long]
  incr c
}
puts ""
puts "hold buffers in the engine: $hold_total"
