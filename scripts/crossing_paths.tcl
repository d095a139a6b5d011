# ---------------------------------------------------------------------------
# crossing_paths.tcl
# Paths between clk and aclk against half a clk period
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: with the share at 20%, the 1.0 GHz engine's
# run ended in CROSSING PATHS FAIL with exit 1 (206.0 and 341.5 ps against
# 200 ps). Before the grade's warning below was expected, that warning
# failed the grade's run as an unparsed line.

# The latency counts of the interface hold only while every path between
# the two clocks is shorter than half a clk period, which the constraints'
# 1.0 ns bound does not ensure. The delay is the one that the bound times,
# from the launching clock pin to the data pin without clock latency, at SS
# on the routed engine's parasitics. Times are in ps.
set share  $::env(CROSSING_SHARE)
set failed 0

proc verdict {result} {
  puts "CROSSING PATHS $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Any error in reading, linking or timing ends the run as a failure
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
  foreach lib $::env(CROSSING_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CROSSING_NETLIST)
  if {![link_design mxu_top]} {
    error "mxu_top does not link"
  }

  set ::clock_tree_built 1
  read_sdc $::env(CROSSING_SDC)
  set_propagated_clock [all_clocks]

  # A parasitics file that does not match its netlist only warns
  with_output_to_variable text {read_spef $::env(CROSSING_SPEF)}
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    error "$warnings warnings from read_spef, such as [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]"
  }
}

set period [get_property [get_clocks clk] period]
set limit  [expr {$period * $share / 100.0}]
puts [format "clk period %.1f ps, limit %.1f ps (%s%%)" $period $limit $share]

# ---------------------------------------------------------------------------
# Paths by direction
# ---------------------------------------------------------------------------

foreach {from to} {clk aclk aclk clk} {
  set command [list report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1]
  fail_on_error {
    with_output_to_variable text $command
  }

  set count    0
  set longest  -1
  set endpoint ""
  foreach row [split $text "\n"] {
    set row [string trim $row]
    if {$row eq "" || [regexp {^(max_delay/setup group|Required|Endpoint|-+$)} $row]} {
      continue
    }

    # At 909 ps the clocks share no period. Every path between them is
    # timed by the bound alone, so the warning changes nothing here.
    if {$row eq "Warning 1010: No common period was found between clocks clk and aclk."} {
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $row -> pin required delay slack]} {
      line 0 "$from to $to: unparsed line: $row"
      continue
    }
    incr count
    if {$delay > $longest} {
      set longest  $delay
      set endpoint $pin
    }
  }

  if {$count == 0} {
    line 0 "$from to $to: no path found"
    continue
  }
  line [expr {$longest <= $limit}] \
    [format "%s to %s: %d endpoints, longest %.1f ps to %s" $from $to $count $longest $endpoint]
}

# ---------------------------------------------------------------------------
# Offsets at the ports
# ---------------------------------------------------------------------------

# Reported, not limited. The offset is the data's arrival at the capturing
# register less that register's clock arrival, both from the clock ports,
# so it adds the difference of the two clocks' insertion delays to the
# path. A negative offset lets the capturing clock take the change at a
# port edge before the launching one.
foreach {from to} {clk aclk aclk clk} {
  fail_on_error {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  set lowest  ""
  set highest ""
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set arrival  [get_property [lindex [get_property $end points] end] arrival]
    set clock    [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
    if {[llength $clock] != 1} {
      line 0 "$from to $to: no clock pin at [get_full_name $endpoint]"
      continue
    }
    set offset [expr {$arrival - [get_property $clock arrival_max_rise]}]
    if {$lowest eq "" || $offset < [lindex $lowest 0]} {
      set lowest [list $offset [get_full_name $endpoint]]
    }
    if {$highest eq "" || $offset > [lindex $highest 0]} {
      set highest [list $offset [get_full_name $endpoint]]
    }
  }
  if {$lowest eq ""} {
    line 0 "$from to $to: no offset found"
    continue
  }
  puts [format "      %s to %s offsets: %.1f ps at %s to %.1f ps at %s" $from $to \
    [lindex $lowest 0] [lindex $lowest 1] [lindex $highest 0] [lindex $highest 1]]
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
