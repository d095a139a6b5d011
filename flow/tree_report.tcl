# ---------------------------------------------------------------------------
# tree_report.tcl
# Clock arrival, skew and hold buffer figures
# ---------------------------------------------------------------------------

# {min mean max} of the registers' clock arrival at one corner, each the
# midpoint of its early and late arrival, as the port budgets take it
proc clock_arrivals {corner} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Appends the clock and hold buffer figures to the stage's summary and
# writes the timer's latency and skew reports
proc report_tree {corners} {
  set prefix  $::reports/$::stage
  set summary [open $prefix.summary.txt a]

  foreach corner $corners {
    lassign [clock_arrivals $corner] early mean late
    puts $summary [format "%-24s %.1f" clock_latency_${corner}_ps $mean]
    puts $summary [format "%-24s %.1f" clock_skew_${corner}_ps    [expr {$late - $early}]]

    report_clock_latency -scenes $corner -digits 1     >> $prefix.clock.txt
    report_clock_skew -setup -scenes $corner -digits 1 >> $prefix.clock.txt
    report_clock_skew -hold  -scenes $corner -digits 1 >> $prefix.clock.txt
  }

  # Hold repair names its buffers hold*. The cell area is that of the
  # stage's summary, taps in and fillers out.
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_count 0
  set hold_area  0
  set cell_area  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $summary [format "%-24s %d"   hold_buffers    $hold_count]
  puts $summary [format "%-24s %.1f" hold_buffer_um2 $hold_area]
  puts $summary [format "%-24s %.2f" hold_buffer_pct [expr {100 * $hold_area / $cell_area}]]
  close $summary
}
