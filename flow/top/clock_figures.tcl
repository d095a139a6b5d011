# ---------------------------------------------------------------------------
# clock_figures.tcl
# Engine, tile and SRAM clock arrivals and skew figures
# ---------------------------------------------------------------------------

# Midpoint of the early and late arrival of the rising edge of clock at a
# pin at one corner, as the port budgets take it; empty where none arrives
proc clock_pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# {min mean max} of the arrivals at pins
proc clock_spread {pins corner {clock clk}} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock at [llength $pins] pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

proc clock_mean {pins corner} {
  return [lindex [clock_spread $pins $corner] 1]
}

proc clock_pin_names {iterms} {
  return [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Clock pins of the engine's own registers of clock, macros left out
proc clock_engine_pins {{clock clk}} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# The tile's mean insertion delay at a corner, from its routed run's summary
proc clock_tile_insertion {corner} {
  set file [open $::env(TOP_TILE_SUMMARY)]
  set text [read $file]
  close $file
  if {![regexp -line "^clock_latency_${corner}_ps\\s+(\[-0-9.\]+)" $text -> latency]} {
    error "no clock_latency_${corner}_ps in $::env(TOP_TILE_SUMMARY)"
  }
  return $latency
}

# Appends the engine's clock figures at each corner to the stage's summary:
# the spread of the engine's registers, the tile pins' spread, the engine's
# mean against the tiles' registers (pin and insertion), the SRAM pins
# against the engine's mean, and the aclk registers' spread
proc report_engine_clocks {corners} {
  set block [ord::get_db_block]
  set tiles [top_tiles $block]
  set srams [top_srams $block]
  set engine [clock_engine_pins]
  set aclk   [clock_engine_pins aclk]
  set tile_pins [lmap {t inst} $tiles { string cat [$inst getName] /clk }]
  set sram_pins [lmap inst [top_sram_list $srams] { string cat [$inst getName] /clk }]

  set summary [open $::reports/$::stage.summary.txt a]
  foreach corner $corners {
    lassign [clock_spread $engine $corner] early mean late
    lassign [clock_spread $tile_pins $corner] pin_early pin_mean pin_late
    lassign [clock_spread $sram_pins $corner] sram_early sram_mean sram_late
    lassign [clock_spread $aclk $corner aclk] aclk_early aclk_mean aclk_late
    set tile_mean [expr {$pin_mean + [clock_tile_insertion $corner]}]
    puts $summary [format "%-28s %.1f" engine_latency_${corner}_ps      $mean]
    puts $summary [format "%-28s %.1f" engine_skew_${corner}_ps         [expr {$late - $early}]]
    puts $summary [format "%-28s %.1f" tile_pin_spread_${corner}_ps     [expr {$pin_late - $pin_early}]]
    puts $summary [format "%-28s %.1f" tile_register_mean_${corner}_ps  $tile_mean]
    puts $summary [format "%-28s %.1f" engine_minus_tile_${corner}_ps   [expr {$mean - $tile_mean}]]
    puts $summary [format "%-28s %.1f" sram_advance_${corner}_ps        [expr {$mean - $sram_mean}]]
    puts $summary [format "%-28s %.1f" sram_spread_${corner}_ps         [expr {$sram_late - $sram_early}]]
    puts $summary [format "%-28s %.1f" aclk_skew_${corner}_ps           [expr {$aclk_late - $aclk_early}]]
  }
  close $summary
}
