# ---------------------------------------------------------------------------
# tile_power_grid.tcl
# Rails, M5 and M6 straps, and supply pins on M6
# ---------------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# The kit's cells have their rails on M1, and the grid doubles them on M2,
# where the vias up to the straps land. Each M5 and M6 pair is centred in
# its slot, which the floorplan's pins keep clear of (an offset places the
# first strap's centre line).
set pitch      $::env(TILE_GRID_PITCH)
set m5_width   $::env(TILE_M5_WIDTH)
set m5_spacing $::env(TILE_M5_SPACING)
set m6_width   $::env(TILE_M6_WIDTH)
set m6_spacing $::env(TILE_M6_SPACING)
set m5_offset  [expr {($pitch - $m5_width - $m5_spacing) / 2}]
set m6_offset  [expr {($pitch - $m6_width - $m6_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# No signal pin may lie on a strap's track
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6}} {
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set crossings 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer ne $layer} {
          continue
        }
        if {$layer eq "M6" && [$box yMax] > $y0 && [$box yMin] < $y1} {
          puts "[$bterm getName] lies on the M6 strap at y [expr {double($y0) / $dbu}]"
          incr crossings
        }
        if {$layer eq "M5" && [$box xMax] > $x0 && [$box xMin] < $x1} {
          puts "[$bterm getName] lies on the M5 strap at x [expr {double($x0) / $dbu}]"
          incr crossings
        }
      }
    }
  }
}
if {$crossings} {
  error "$crossings pins lie on straps"
}

save_stage
