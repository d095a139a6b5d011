# ---------------------------------------------------------------------------
# compare_views.tcl
# Engine timing model against the routed engine
# ---------------------------------------------------------------------------

# Seen to fail on bad inputs: with the FF table of the routed engine
# missing, the table step stopped with FAIL and VIEWS COMPARE FAIL, and a
# model session given a hand-off file that does not exist stopped with
# VIEWS COMPARE FAIL on that file.

# One session a view and corner. COMPARE_ROLE=model times the engine's
# Liberty model as a black box in a wrapper, COMPARE_ROLE=routed the routed
# netlist with its parasitics, tile views and SRAM model. Both read the same
# hand-off constraints and write the slack of each listed port to
# COMPARE_SLACKS. COMPARE_ROLE=table reads the four tables and prints setup
# at SS and hold at FF side by side. Times are in ps.
set role $::env(COMPARE_ROLE)

proc verdict {result} {
  puts "VIEWS COMPARE $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc fail_on_error {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL  $message"
    verdict FAIL
  }
}

# Boundary ports, in and out, as make names them
set ports $::env(COMPARE_PORTS)
if {![llength $ports]} {
  error "no ports to compare"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

if {$role eq "table"} {
  fail_on_error {
    foreach {name path} $::env(COMPARE_TABLES) {
      set stream [open $path]
      foreach row [split [string trim [read $stream]] \n] {
        dict set slacks $name [lindex $row 0] [lindex $row 1]
      }
      close $stream
    }
  }
  set failed 0
  foreach {check model routed} {setup model_ss routed_ss hold model_ff routed_ff} {
    puts ""
    puts [format "%-16s %-4s %-6s %10s %10s %10s" Port Dir Check Liberty Routed Difference]
    foreach port $ports {
      foreach name [list $model $routed] {
        if {![dict exists $slacks $name $port]} {
          puts "FAIL  no $check slack of $port in the $name table"
          set failed 1
        }
      }
      if {$failed} {
        continue
      }
      set from_model [dict get $slacks $model $port]
      set from_routed [dict get $slacks $routed $port]
      lassign [split $from_model /] direction from_model
      lassign [split $from_routed /] - from_routed
      if {![string is double -strict $from_model] || ![string is double -strict $from_routed]} {
        puts "FAIL  $port $check: $from_model from the model, $from_routed routed"
        set failed 1
        continue
      }
      puts [format "%-16s %-4s %-6s %10.1f %10.1f %+10.1f" $port $direction $check \
              $from_model $from_routed [expr {$from_model - $from_routed}]]
    }
  }
  puts ""
  verdict [expr {$failed ? "FAIL" : "PASS"}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design  $::env(COMPARE_DESIGN)
set netlist $::env(COMPARE_NETLIST)

fail_on_error {
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
}

# The wrapper takes the engine's ports from its netlist and connects each
# to a port of its own name
if {$role eq "model"} {
  fail_on_error {
    set stream [open $netlist]
    set head [read $stream 200000]
    close $stream
    set declarations [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $head]
    set names {}
    set lines {}
    foreach {- direction range name} $declarations {
      lappend names $name
      lappend lines "  $direction $range$name;"
    }
    if {![llength $names]} {
      error "no port declarations in $netlist"
    }
    set wrapper $::env(COMPARE_WRAPPER)
    set stream [open $wrapper w]
    puts $stream "// Written by scripts/compare_views.tcl: $design as one cell of its model"
    puts $stream "module ${design}_wrapper ([join $names {, }]);"
    puts $stream [join $lines \n]
    puts $stream "  $design u_engine ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    if {![link_design ${design}_wrapper]} {
      error "${design}_wrapper does not link"
    }
  }
} else {
  fail_on_error {
    read_verilog $netlist
    if {![link_design $design]} {
      error "$design does not link"
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

fail_on_error {
  if {![file readable $::env(COMPARE_SDC)]} {
    error "cannot read $::env(COMPARE_SDC)"
  }
  with_output_to_variable text [list read_sdc $::env(COMPARE_SDC)]
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  puts "$role: [llength $warnings] warnings reading $::env(COMPARE_SDC)"
  foreach warning $warnings {
    puts "  $warning"
  }
  if {$role eq "routed"} {
    read_spef $::env(COMPARE_SPEF)
  }
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one. Outputs count only the
# paths from a clock, since those from the asynchronous resets are bounded
# apart.
set side [expr {$::env(COMPARE_CORNER) eq "ss" ? "max" : "min"}]
set rows {}
fail_on_error {
  foreach port $ports {
    set object [get_ports $port]
    if {[llength $object] != 1} {
      error "port $port not found"
    }
    if {[get_property $object direction] eq "input"} {
      set direction in
      set ends [find_timing_paths -from $object -path_delay $side]
    } else {
      set direction out
      set ends [find_timing_paths -from [all_clocks] -to $object -path_delay $side]
    }
    if {![llength $ends]} {
      error "no $side path through $port"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    lappend rows "$port $direction/[format %.3f $slack]"
    puts [format "%-16s %-4s %10.3f" $port $direction $slack]
  }
  set stream [open $::env(COMPARE_SLACKS) w]
  puts $stream [join $rows \n]
  close $stream
}
verdict PASS
