# ---------------------------------------------------------------------------
# plane_latency.tcl
# Register stages from the weight SRAMs to each tile
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: in a temporary folder, the synthesized
# engine netlist with a register added on bit 0 of the wire from tile 3 to
# tile 4 gave tiles 4 to 7 two cycles each (6,7 to 9,10) and a latency of
# 10 against the stated 9, and the run ended in PLANE LATENCY FAIL with
# exit 1.

# The latency is counted on the netlist rather than in a simulation: the
# count of register stages between two points is exact for every bit at
# once and needs no job to be loaded and started. Cycle 0 is the clock edge
# at which the weight SRAMs take the read address from the sequencer's
# address register. Each register stage that the plane data then passes
# (launch registers, each tile's plane register and any register between
# them) adds one cycle. The engine's synthesized netlist holds every
# register of the engine, because layout adds none on these paths, and the
# tile's own netlist gives its registers.

set limit      $::env(PLANE_LIMIT)
set stated     $::env(PLANE_STATED)
set tile_count $::env(PLANE_TILES)
set failed     0

proc verdict {result} {
  puts "PLANE LATENCY $result"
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
  foreach lib $::env(PLANE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PLANE_TILE_NETLIST)
  read_verilog $::env(PLANE_TOP_NETLIST)
  if {![link_design mxu_top]} {
    error "mxu_top does not link"
  }

  # Functional paths only: scan shift paths are held off
  create_clock -name clk -period 1000 [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == mxu_tile" *] {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile$} [get_full_name $cell] -> index]} {
    dict set tiles $index $cell
  }
}
if {[dict size $tiles] != $tile_count} {
  line 0 "[dict size $tiles] tiles found, $tile_count expected"
  verdict FAIL
}

# ---------------------------------------------------------------------------
# Plane registers of each tile
# ---------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Data pins of registers and SRAMs among the pins given. Scan inputs, clock
# gate enables and ports are no stage of the data.
proc stage_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set cell [file dirname $name]
    if {![dict exists $::registers $cell]} continue
    if {[file tail $name] in {SI SE}} continue
    lappend found $pin
  }
  return $found
}

# A tile's plane register is what its w_plane data pins reach first
fail_on_error {
  set targets {}
  dict for {t cell} $tiles {
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "name =~ w_plane*"] {
      if {![string match w_plane_ctl* [get_property $pin name]]} {
        lappend inputs $pin
      }
    }
    foreach pin [stage_pins [get_fanout -from $inputs -flat -endpoints_only -trace_arcs timing]] {
      dict set targets [get_full_name $pin] $t
    }
  }
  if {![dict size $targets]} {
    error "no tile's w_plane reaches a register"
  }
}

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# The weight SRAMs' read address comes from registers, one stage before
# cycle 0
fail_on_error {
  set srams [get_cells -quiet -filter "ref_name == $::env(PLANE_SRAM)" $::env(PLANE_WEIGHT_SRAMS)]
  if {![llength $srams]} {
    error "no weight SRAM matches $::env(PLANE_WEIGHT_SRAMS)"
  }
  set address [get_pins -of_objects $srams -filter "name =~ addr_in*"]
  set starts  [get_fanin -to $address -flat -startpoints_only -trace_arcs timing]
  set sources {}
  foreach pin $starts {
    if {[get_property $pin is_port] || ![dict exists $registers [file dirname [get_full_name $pin]]]} {
      lappend sources [get_full_name $pin]
    }
  }
}
set example [expr {[llength $starts] ? [get_full_name [lindex $starts 0]] : "none"}]
line [expr {[llength $starts] && ![llength $sources]}] [format \
  "address: the %d weight SRAMs' addr_in come from %d register pins, such as %s%s" \
  [llength $srams] [llength $starts] $example \
  [expr {[llength $sources] ? ", and also from [lrange $sources 0 2]" : ""}]]

# Breadth first from the SRAMs' read data: the data pins first reached in
# stage k are the registers of cycle k
fail_on_error {
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set seen {}
  set arrivals {}
  for {set cycle 1} {$cycle <= $limit + 2 && [llength $outputs]} {incr cycle} {
    set next {}
    set cells {}
    foreach pin [stage_pins [get_fanout -from $outputs -flat -endpoints_only -trace_arcs timing]] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name $cycle
      if {[dict exists $targets $name]} {
        dict lappend arrivals [dict get $targets $name] $cycle
      }
      dict set cells [file dirname $name] $pin
    }
    foreach pin [dict values $cells] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {![sta::is_clock $pin]} {
          lappend next $pin
        }
      }
    }
    set outputs $next
  }
}

# Every plane bit of a tile must arrive in one and the same cycle
set per_tile [expr {[dict size $targets] / $tile_count}]
set latency ""
dict for {t cell} $tiles {
  if {![dict exists $arrivals $t]} {
    line 0 "tile $t: no plane register reached within [expr {$limit + 2}] cycles"
    continue
  }
  set cycles [lsort -integer -unique [dict get $arrivals $t]]
  set count  [llength [dict get $arrivals $t]]
  set reached [expr {$count == $per_tile}]
  line [expr {[llength $cycles] == 1 && $reached}] [format \
    "tile %d plane register: cycle %s, %d of %d register bits" $t [join $cycles ,] $count $per_tile]
  if {$t == $tile_count - 1} {
    set latency [lindex $cycles end]
  }
}

if {$latency eq ""} {
  line 0 "plane latency: tile [expr {$tile_count - 1}] is not reached"
} else {
  line [expr {$latency <= $limit}] "plane latency $latency cycles to tile [expr {$tile_count - 1}] (limit $limit)"
  line [expr {$latency == $stated}] "plane latency $latency cycles against the $stated that the specification states"
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
