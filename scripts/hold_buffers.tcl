# ---------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffer area of the routed tile
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: in a temporary folder, a copy of the routed
# tile's DEF with 2,000 more unplaced HB4xp67 cells named hold90001 onward
# gave a share of 12.00%, and the run ended in HOLD BUFFERS FAIL with exit 1.

# Hold repair names each buffer it inserts hold followed by a number, and
# it alone may use the kit's delay cells (HB*). A cell counts as a hold
# buffer when hold repair named it, or when it is a delay cell under any
# other name, except a port buffer: the flow puts a buffer at every port
# (named input or output and a number), and hold repair may resize it to a
# delay cell. Such a cell counts only with the area that it has over the
# smallest port buffer left unchanged, or whole where none is left. The
# cell area is that of every cell except fillers, taps included.

set limit $::env(HOLD_BUFFER_LIMIT)
set def   $::env(HOLD_BUFFER_DEF)

proc verdict {result} {
  puts "HOLD BUFFERS $result"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {[catch {
  foreach lef $::env(HOLD_BUFFER_LEFS) {
    read_lef $lef
  }
  read_def $def
} message]} {
  puts "FAIL  $message"
  verdict FAIL
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Counts and area of each kind, and the port buffers as delay cells
set kinds {hold 0 delay 0 port 0 cells 0}
set areas {hold 0.0 delay 0.0 port 0.0 cells 0.0}
set port_delay_areas {}
set port_buffer_area ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set port [regexp {^(input|output)\d+$} $name]
  set kind ""
  if {[regexp {^hold\d+$} $name]} {
    set kind hold
  } elseif {[string match HB* [$master getName]]} {
    set kind [expr {$port ? "port" : "delay"}]
  } elseif {$port && ($port_buffer_area eq "" || $area < $port_buffer_area)} {
    set port_buffer_area $area
  }
  if {$kind eq "port"} {
    lappend port_delay_areas $area
  }
  if {$kind ne ""} {
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  dict incr kinds cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
}

set port_added 0.0
foreach area $port_delay_areas {
  if {$port_buffer_area eq ""} {
    set port_added [expr {$port_added + $area}]
  } else {
    set port_added [expr {$port_added + max(0.0, $area - $port_buffer_area)}]
  }
}

if {[dict get $kinds cells] == 0} {
  puts "FAIL  no cells in $def"
  verdict FAIL
}

set counted [expr {[dict get $areas hold] + [dict get $areas delay] + $port_added}]
set share   [expr {100.0 * $counted / [dict get $areas cells]}]

puts "tile: $def"
puts [format "      hold repair's buffers     %6d cells %8.1f um2" [dict get $kinds hold] [dict get $areas hold]]
puts [format "      other delay cells         %6d cells %8.1f um2" [dict get $kinds delay] [dict get $areas delay]]
puts [format "      port buffers as delay     %6d cells %8.1f um2  (%.1f um2 over the port buffer counted)" \
  [dict get $kinds port] [dict get $areas port] $port_added]
puts [format "      cell area                 %6d cells %8.1f um2" [dict get $kinds cells] [dict get $areas cells]]

# The eight tiles are copies of this one layout, so its share is each tile's
if {$share < $limit} {
  puts [format "PASS  hold buffer share %.2f%% of the cell area (limit under %s%%)" $share $limit]
  verdict PASS
}
puts [format "FAIL  hold buffer share %.2f%% of the cell area (limit under %s%%)" $share $limit]
verdict FAIL
