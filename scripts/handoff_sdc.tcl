# ---------------------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off constraints with every port budget resolved
# ---------------------------------------------------------------------------

# One corner and one mode a session. The level's constraints count each port
# budget from a register clock pin that the sign-off helper picks near the
# mean clock arrival. Here that pin's routed arrival is added into the
# budget, so that the written file names no inner pin and sources nothing.
# Times are in ps, the kit's unit.
set design  $::env(HANDOFF_DESIGN)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set spef    $::env(HANDOFF_SPEF)
set output  $::env(HANDOFF_OUT)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $design]} {
  error "$design does not link"
}

# The parasitics come ahead of the constraints, so that the helper measures
# the routed tree, and again after them, because a load set after the
# parasitics is timed wrongly until they are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

# ---------------------------------------------------------------------------
# Reference arrivals
# ---------------------------------------------------------------------------

# Early and late arrival of the rising clock at a reference pin. A -max
# budget counts from the late arrival and a -min budget from the early one,
# as OpenSTA times a -reference_pin, and no pessimism is removed on it.
proc reference_arrival {clock name} {
  set pin [get_pins $name]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    error "no rising arrival of $clock at $name"
  }
  return [list $early $late]
}

# ---------------------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------------------

set written [file tempfile raw_path .sdc]
close $written
write_sdc -digits 4 $raw_path
set stream [open $raw_path]
set raw [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $raw_path

set lines {}
set references {}
set outputs {}
set output_late {}
foreach line [split $raw \n] {
  if {[regexp {^#} $line] || [regexp {^current_design} $line] || $line eq ""} {
    continue
  }
  set line [regsub -all { {2,}} $line " "]
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> direction value options name ports]} {
    lappend lines $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} \
                                                     $options -> clock]} {
    error "unsupported reference: $line"
  }
  if {![dict exists $references $clock,$name]} {
    dict set references $clock,$name [reference_arrival $clock $name]
  }
  lassign [dict get $references $clock,$name] early late

  # A delay set for both sides splits, since the two arrivals differ
  set sides [regexp -all -inline -- {-min|-max} $options]
  set others [string trim [regsub -all -- {-min|-max} $options ""]]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set resolved [format %.4f [expr {$value + $sign * $arrival}]]
    lappend lines "set_${direction}_delay $resolved [regsub -all {  +} "$others $side" " "] $ports"
    if {$direction eq "output" && $side eq "-max" && [regexp {^\[get_ports \{(.*)\}\]$} $ports -> port]} {
      dict lappend outputs $clock $port
      dict set output_late $clock $late
    }
  }
}

# A max delay that ignores clock latency, such as that from an asynchronous
# reset, also ignored the reference arrival of an output delay. Each such
# bound is therefore cut by the late arrival for the outputs of each clock,
# which leaves the paths from the reset to those outputs timed as before.
set bounds {}
foreach line $lines {
  if {[regexp {^set_max_delay -ignore_clock_latency +-from (\[list .*\]|\[get_ports [^]]*\]) +([-0-9.]+)$} \
         $line -> from value] && [string first "get_clocks" $from] < 0} {
    dict for {clock ports} $outputs {
      set bound [format %.4f [expr {$value - [dict get $output_late $clock]}]]
      lappend bounds "set_max_delay -ignore_clock_latency -from $from -to \[get_ports {[lsort -unique $ports]}\] $bound"
    }
  }
}
lappend lines {*}$bounds

# ---------------------------------------------------------------------------
# Hand-off file
# ---------------------------------------------------------------------------

set stream [open $output.new w]
puts $stream "# [string repeat - 75]"
puts $stream "# [file tail $output]"
puts $stream "# $design constraints, $mode mode, [string toupper $corner] corner"
puts $stream "# [string repeat - 75]"
puts $stream ""
puts $stream "# Written by scripts/handoff_sdc.tcl from [file tail $::env(HANDOFF_SDC)] on the routed"
puts $stream "# netlist and [file tail $spef]. Times are in ps and loads in fF. Port"
puts $stream "# delays count from the clock edge at the $design clock pin. They hold the"
puts $stream "# routed clock arrival at the register pin below, from which the level's"
puts $stream "# budgets count, early for -min and late for -max."
dict for {key arrivals} $references {
  lassign [split $key ,] clock name
  puts $stream [format "#   %-5s %-8s early %9.4f  late %9.4f  %s" $clock \
                  [string toupper $corner] {*}$arrivals $name]
}
puts $stream ""
foreach line $lines {
  puts $stream $line
}
close $stream
file rename -force $output.new $output
puts "handoff: [llength $lines] commands, [dict size $references] reference pins resolved into $output"
