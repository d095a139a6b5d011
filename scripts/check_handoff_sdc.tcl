# ---------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Hand-off constraints read alone and time as the level's own
# ---------------------------------------------------------------------------

# Seen to fail on bad inputs: the hand-off file with one port's -max input
# delay raised by 5 ps gave a FAIL line on that port's setup slack and
# HANDOFF SDC FAIL, and with the level's own constraints given as the
# hand-off file it failed on the file that they source.

# Two sessions make one check. CHECK_ROLE=own times the routed level with
# its own constraints and writes each port's worst slacks to CHECK_SLACKS.
# CHECK_ROLE=handoff reads the hand-off file with the view set alone and
# compares its slacks with that table. Times are in ps.
set role    $::env(CHECK_ROLE)
set design  $::env(CHECK_DESIGN)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)
set slacks  $::env(CHECK_SLACKS)
set failed  0

proc verdict {result} {
  puts "HANDOFF SDC [string toupper $::env(CHECK_CORNER)] $::env(CHECK_MODE) $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc line {passed text} {
  if {!$passed} {
    set ::failed 1
  }
  puts [format "%-4s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

# Any error in reading, linking or timing ends the run as a failure
proc fail_on_error {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL  $message"
    verdict FAIL
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

fail_on_error {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  if {![link_design $design]} {
    error "$design does not link"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The level's own constraints are read as sign-off reads them, behind the
# parasitics, so that the helper measures the routed tree
if {$role eq "own"} {
  fail_on_error {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
  }
}

# Every file that Tcl opens or sources while the hand-off file is read is
# recorded, and only that file itself may be among them
if {$role eq "handoff"} {
  set ::files_read {}
  rename ::open ::check_open
  rename ::source ::check_source
  proc ::open {name args} {
    lappend ::files_read [file normalize $name]
    uplevel 1 [list ::check_open $name {*}$args]
  }
  proc ::source {args} {
    lappend ::files_read [file normalize [lindex $args end]]
    uplevel 1 [list ::check_source {*}$args]
  }
  fail_on_error {
    with_output_to_variable text [list read_sdc $sdc]
  }
  rename ::open {}
  rename ::source {}
  rename ::check_open ::open
  rename ::check_source ::source

  set others [lsearch -all -inline -not -exact [lsort -unique $::files_read] \
                [file normalize $sdc]]
  line [expr {![llength $others]}] "reads no other file[expr {[llength $others] ? ": $others" : ""}]"
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  line [expr {![llength $warnings]}] "read with [llength $warnings] warnings[expr {[llength $warnings] ? ", such as [lindex $warnings 0]" : ""}]"

  set stream [open $sdc]
  set content [read $stream]
  close $stream
  foreach word {source get_pins get_cells get_nets reference_pin at_mean_arrival} {
    line [expr {[string first $word $content] < 0}] "names no $word"
  }

  fail_on_error {
    with_output_to_variable text [list read_spef $spef]
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
      error "$warnings warnings from read_spef $spef"
    }
  }
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# Worst setup and hold slack of the level, and of the paths through each
# port, with unconstrained ones as INF
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

fail_on_error {
  set table [list [list worst max [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \
                  [list worst min [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]]
  foreach object [get_ports *] {
    set port [get_full_name $object]
    foreach side {max min} {
      lappend table [list $port $side [slack_text [get_property $object slack_$side]]]
    }
  }
}

if {$role eq "own"} {
  set stream [open $slacks w]
  foreach row $table {
    puts $stream [join $row " "]
  }
  close $stream
  puts "own: [llength $table] slacks written to $slacks"
  exit 0
}

fail_on_error {
  set stream [open $slacks]
  set own {}
  foreach row [split [string trim [read $stream]] \n] {
    dict set own [lrange $row 0 1] [lindex $row 2]
  }
  close $stream
}

# The hand-off file rounds each delay to 0.1 fs, and the slacks are printed
# to 1 fs, so two slacks may differ by a few fs in the last digit where the
# shift mode's 10 ns period leaves them near 9,000 ps. Anything over 5 fs
# is a difference.
set differ 0
set compared 0
foreach row $table {
  lassign $row name side value
  set key [list $name $side]
  if {![dict exists $own $key]} {
    line 0 "$name $side: not in the own constraints' table"
    continue
  }
  incr compared
  set expected [dict get $own $key]
  if {$value ne $expected && ($value eq "INF" || $expected eq "INF"
                              || abs($value - $expected) > 0.005)} {
    incr differ
    if {$differ <= 20} {
      line 0 "$name $side slack $value, own constraints $expected"
    }
  }
}
if {$compared != [dict size $own]} {
  line 0 "[dict size $own] slacks in the own table, [expr {$compared}] compared"
}
line [expr {!$differ}] "$compared slacks compared, $differ differ"

foreach side {max min} {
  set key [list worst $side]
  puts [format "      worst %s slack %s ps, own constraints %s ps" $side \
          [lindex [lsearch -inline -index 0 -all $table worst] [expr {$side eq "max" ? 0 : 1}] 2] \
          [dict get $own $key]]
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
