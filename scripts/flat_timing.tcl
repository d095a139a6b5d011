# ---------------------------------------------------------------------------
# flat_timing.tcl
# Neighbor paths of the engine with all tiles flat
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: in a temporary folder, the engine netlist
# written from its routed DEF, with tile 4's w_act and w_act_ctl tied to 0,
# gave "no path" for setup and hold of the act hop from tile 3 to tile 4,
# and the run ended in FLAT TIMING SS FAIL with exit 1. Since the reads are
# checked for warnings, the same input fails earlier, on the 520 warnings of
# the engine's parasitics, which no longer match that netlist.

# One corner a session, because with several loaded a block's clock arrival
# mixes the corners. Times are in ps, the kit's unit.
set corner     $::env(FLAT_CORNER)
set tile_count $::env(FLAT_TILES)
set failed     0

proc verdict {result} {
  puts "FLAT TIMING [string toupper $::corner] $result"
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
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design mxu_top]} {
    error "mxu_top does not link"
  }
}

# Tiles by their index in the engine's generate loop (g_tile[t].u_tile)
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

# Constraints first, then parasitics, because a load set after the
# parasitics is timed wrongly until they are read again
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

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Every driver with a load must be annotated; outputs that drive nothing,
# such as an unused carry, are left out. The report escapes the brackets
# of hierarchical names but not those of a leaf's own name.
proc find_pin {name} {
  foreach pattern [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

proc has_load {name} {
  set pin [find_pin $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return 0
    }
  } else {
    # A port's net has the port's name
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      return 1
    }
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

fail_on_error {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set section ""
  foreach row [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $row -> section]} continue
    set name [string trim $row]
    if {$section eq "" || $name eq ""} continue
    if {[has_load $name]} {
      lappend missing $name
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "no annotation report"
  }
}
line [expr {![llength $missing]}] [format "parasitics: %d loaded drivers unannotated%s" \
  [llength $missing] [expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]]

# ---------------------------------------------------------------------------
# Neighbor paths
# ---------------------------------------------------------------------------

# Tile pins of one chain: plane, act or res, data and sideband together
proc chain_pins {cell side chain} {
  get_pins -of_objects $cell -filter "name =~ ${side}_${chain}*"
}

# The tile that holds a pin, or the engine
proc place_of {pin} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} [get_full_name $pin] -> t]} {
    return $t
  }
  return engine
}

# Worst path end into each place through the given pins. Every west pin
# feeds registers of its own tile, and every east pin comes straight from
# a register, so a path through the west pins that ends in tile t comes from
# its western neighbor. One search for each chain serves all its hops.
proc worst_ends {delay through} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -through $through \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set place [place_of [get_property $end endpoint]]
    if {![dict exists $worst $place]
        || [get_property $end slack] < [get_property [dict get $worst $place] slack]} {
      dict set worst $place $end
    }
  }
  return $worst
}

# Launch registers to tile 0 and tile t to t+1 on every chain, and tile 7
# to the output stage on the result chain. Planes and activations end at
# the last tile. Each search is listed with the place where its paths end
# and the place where they must start.
fail_on_error {
  set last [expr {$tile_count - 1}]
  set searches {}
  foreach chain {plane act res} {
    set pins {}
    set pairs {0 engine}
    dict for {t cell} $tiles {
      lappend pins {*}[chain_pins $cell w $chain]
      if {$t > 0} {
        lappend pairs $t [expr {$t - 1}]
      }
    }
    lappend searches $chain $pins $pairs
  }
  lappend searches res [chain_pins [dict get $tiles $last] e res] [list engine $last]
}

proc place_name {place} {
  if {$place eq "engine"} {
    return engine
  }
  return "tile $place"
}

set worst {setup {} hold {}}
foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  foreach {chain pins pairs} $searches {
    fail_on_error {
      set ends [worst_ends $delay $pins]
    }
    foreach {to from} $pairs {
      set pair [format "%s -> %s" \
        [expr {$from eq "engine" ? "launch" : [place_name $from]}] \
        [expr {$to eq "engine" ? "output" : [place_name $to]}]]
      if {![dict exists $ends $to]} {
        line 0 [format "%-5s %-5s %-18s no path" $check $chain $pair]
        continue
      }
      set end   [dict get $ends $to]
      set slack [get_property $end slack]
      set start [get_property $end startpoint]
      set text  [format "%-5s %-5s %-18s %7.1f ps  %s -> %s" $check $chain $pair $slack \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]]
      if {[place_of $start] ne $from} {
        line 0 "$text, which starts outside [place_name $from]"
        continue
      }
      line [expr {$slack >= 0}] $text
      if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $chain $pair]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Register to register, flat
# ---------------------------------------------------------------------------

# Paths from and to ports keep the budgets of each level, which sign-off
# judges there. Between registers and SRAMs the flat view is the true one.
fail_on_error {
  set starts [all_registers -clock_pins]
  set ends   [all_registers -data_pins]
  set flat {}
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set slack ""
    foreach end [find_timing_paths -path_delay $delay -from $starts -to $ends \
                   -group_path_count 1 -sort_by_slack] {
      set value [get_property $end slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set path  "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    if {$slack eq ""} {
      error "no register to register path for $check"
    }
    dict set flat $check [list $slack $path]
  }
}

foreach check {setup hold} {
  if {[dict get $worst $check] ne ""} {
    lassign [dict get $worst $check] slack chain pair
    line [expr {$slack >= 0}] [format "%-5s worst neighbor path %7.1f ps  (%s, %s)" $check $slack $chain $pair]
  }
  lassign [dict get $flat $check] slack path
  line [expr {$slack >= 0}] [format "%-5s worst flat path     %7.1f ps  %s" $check $slack $path]
}

verdict [expr {$failed ? "FAIL" : "PASS"}]
