# ---------------------------------------------------------------------------
# clock_skew.tcl
# Flat clk skew over the tiles and the engine
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: in a temporary folder, the routed engine's
# parasitics with the resistance of the clock spur to tiles 2 and 3 raised
# 200 times gave a total skew of 377.5 ps, a tile pin spread of 298.5 ps
# and -85.1 ps from the engine to the tiles, and the run ended in
# CLOCK SKEW SS FAIL with exit 1.

# One corner a session. A latency is the midpoint of the early and late
# arrival of the rising edge, as the port budgets take it, in ps.
set corner     $::env(FLAT_CORNER)
set tile_count $::env(FLAT_TILES)
set failed     0

proc verdict {result} {
  puts "CLOCK SKEW [string toupper $::corner] $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc fail_on_error {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL  $message"
    verdict FAIL
  }
}

proc line {passed text} {
  if {!$passed} {
    set ::failed 1
  }
  puts [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

fail_on_error {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design mxu_top]} {
    error "mxu_top does not link"
  }
}

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == mxu_tile" *] {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile$} [get_full_name $cell] -> index]} {
    dict set tiles $index $cell
  }
}
set expected {}
for {set t 0} {$t < $tile_count} {incr t} {
  lappend expected $t
}
if {[lsort -integer [dict keys $tiles]] ne $expected} {
  line 0 "tiles [lsort -integer [dict keys $tiles]] found, g_tile\[0\] to g_tile\[[expr {$tile_count - 1}]\] expected"
  verdict FAIL
}

fail_on_error {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # A parasitics file that does not match its netlist only warns
  set reads [list [list read_spef $::env(FLAT_TOP_SPEF)]]
  dict for {t cell} $tiles {
    lappend reads [list read_spef -path [get_full_name $cell] $::env(FLAT_TILE_SPEF)]
  }
  foreach command $reads {
    with_output_to_variable text $command
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
      error "$warnings warnings from $command, such as [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]"
    }
  }
}

# The clock network must be annotated from the tile pins down to every
# register. The report escapes the brackets of hierarchical names but not
# those of a leaf's own name.
proc escaped {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_pin {name} {
  foreach pattern [list $name [escaped $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

fail_on_error {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "no annotation report"
  }
  set missing {}
  foreach row [split $text "\n"] {
    set name [string trim $row]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [find_pin $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
    } else {
      # A port's net has the port's name; a name found nowhere counts
      set net [get_nets -quiet $name]
      if {![llength $net]} {
        lappend missing $name
        continue
      }
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $load]} {
        lappend missing $name
        break
      }
    }
  }
}
line [expr {![llength $missing]}] [format "parasitics: %d clock drivers unannotated%s" \
  [llength $missing] [expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]]

# ---------------------------------------------------------------------------
# Latencies
# ---------------------------------------------------------------------------

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc spread {times} {
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Edge-triggered registers of clk by place: each tile, the engine, and the
# SRAMs, which are scheduled early on purpose and measured on their own
fail_on_error {
  set sram_times {}
  foreach cell [get_cells -quiet -filter "ref_name == $::env(SKEW_SRAM)" *] {
    dict set sram_times [get_full_name $cell] [latency [get_pins -of_objects $cell -filter "name == clk"]]
  }

  set tile_times {}
  set engine_times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> t]} {
      dict lappend tile_times $t [latency $pin]
    } elseif {![dict exists $sram_times [file dirname $name]]} {
      lappend engine_times [latency $pin]
    }
  }
  if {![llength $engine_times] || [dict size $tile_times] != $tile_count || ![dict size $sram_times]} {
    error "clk reaches [llength $engine_times] engine registers, registers in [dict size $tile_times] tiles and [dict size $sram_times] SRAMs"
  }

  # A tile's clk pin by the cells that its own clk net drives first
  set pin_times {}
  dict for {t cell} $tiles {
    set net [get_nets -quiet "[escaped [get_full_name $cell]]/clk"]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads [latency $pin]
      }
    }
    if {![llength $loads]} {
      error "no cell on the clk net of tile $t"
    }
    dict set pin_times $t [mean $loads]
  }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set all_tiles [concat {*}[dict values $tile_times]]
set everything [concat $all_tiles $engine_times]
set label [string toupper $corner]

set value [spread $everything]
line [expr {$value <= $::env(SKEW_TOTAL_LIMIT)}] [format "%s total skew       %6.1f ps  (limit %s) over %d registers" \
  $label $value $::env(SKEW_TOTAL_LIMIT) [llength $everything]]

dict for {t times} $tile_times {
  set value [spread $times]
  line [expr {$value <= $::env(SKEW_TILE_LIMIT)}] [format "%s tile %d skew      %6.1f ps  (limit %s) over %d registers, mean %.1f ps" \
    $label $t $value $::env(SKEW_TILE_LIMIT) [llength $times] [mean $times]]
}

set value [spread [dict values $pin_times]]
line [expr {$value <= $::env(SKEW_PIN_LIMIT)}] [format "%s tile pin spread  %6.1f ps  (limit %s) pins at %s ps" \
  $label $value $::env(SKEW_PIN_LIMIT) [join [lmap time [dict values $pin_times] {format %.1f $time}] " "]]

set engine_mean [mean $engine_times]
set tile_mean   [mean $all_tiles]
set value [expr {$engine_mean - $tile_mean}]
line [expr {abs($value) <= $::env(SKEW_ENGINE_LIMIT)}] [format "%s engine to tiles  %6.1f ps  (limit %s) engine mean %.1f ps over %d registers, tiles %.1f ps" \
  $label $value $::env(SKEW_ENGINE_LIMIT) $engine_mean [llength $engine_times] $tile_mean]

# The SRAM pins must come early. How early is the plan's schedule, which
# the SRAMs' hold and read paths are timed with.
dict for {name time} $sram_times {
  set value [expr {$engine_mean - $time}]
  line [expr {$value > 0}] [format "%s SRAM advance     %6.1f ps  (planned %s) %s" \
    $label $value $::env(SKEW_SRAM_PLAN) $name]
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
