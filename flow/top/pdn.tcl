# ---------------------------------------------------------------------------
# pdn.tcl
# Engine power grid from rails to the M9 mesh
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] queries.tcl]

# ===========================================================================
# Supplies
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Engine grid
# ===========================================================================

# Rails on M1 and M2 in the rows of the two regions and the channels, straps
# on M5 and M6 that lift them, M7 straps over the whole core, and the mesh on
# M8 and M9, whose M9 straps are the engine's supply pins.
# At 5 mW for each SRAM and about 15 mW for each tile, a mesh pitch of
# 5.4 um on M8 and M9 holds the estimated static drop near 1%, half of the
# engine's share; at 10.8 um it was 2.5%.
set strap_pitch [top_setting TOP_GRID_PITCH 5.4]
set m7_pitch    [top_setting TOP_M7_PITCH 10.8]
set m7_width    0.544
set mesh_pitch  [top_setting TOP_MESH_PITCH 5.4]
set mesh_width  [top_setting TOP_MESH_WIDTH 1.6]

# The M7 straps repeat with the tiles, a whole number of VDD and VSS pairs
# to a tile pitch, and stand in the middle of the widest gap between the
# tiles' edges. A strap across a tile's edge puts its vias down to the
# channel's M6 straps beside the tile's chain pins, which the router then
# cannot reach cleanly.
set tiles      [top_tiles [ord::get_db_block]]
set tile_x     [top_microns [[[dict get $tiles 0] getBBox] xMin]]
set tile_width [top_microns [[[dict get $tiles 0] getBBox] dx]]
set tile_pitch [expr {[top_microns [[[dict get $tiles 1] getBBox] xMin]] - $tile_x}]
set m7_pitch   [expr {$tile_pitch / max(1, round($tile_pitch / $m7_pitch))}]
set half       [expr {$m7_pitch / 2}]
set edges      [lmap x [list $tile_x [expr {$tile_x + $tile_width}]] { expr {fmod($x, $half)} }]
set m7_offset  0.0
set clearance  -1.0
for {set centre 0.0} {$centre < $half} {set centre [expr {$centre + 0.004}]} {
  set nearest $half
  foreach edge $edges {
    set gap [expr {abs($centre - $edge)}]
    set nearest [expr {min($nearest, $gap, $half - $gap)}]
  }
  if {$nearest > $clearance} {
    set clearance $nearest
    set m7_offset $centre
  }
}
if {$m7_offset < $m7_width} {
  set m7_offset [expr {$m7_offset + $half}]
}
puts [format "pdn: M7 straps every %.4f um from %.3f um, %.3f um clear of the tiles' edges" \
  $m7_pitch $m7_offset [expr {$clearance - $m7_width / 2}]]

define_pdn_grid -name engine -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid engine -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid engine -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.7

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so those cuts are spread to a wider pitch.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Tiles
# ===========================================================================

# The tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells mxu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ===========================================================================
# SRAMs
# ===========================================================================

# The SRAM's supply pins are M4 bars across its width. M5 straps cross them
# over the whole SRAM, and M6 straps join those to the M7 straps.
set halo_x [top_setting TOP_HALO_X 1.08]
set halo_y [top_setting TOP_HALO_Y 0.54]
# The engine's straps stop half the rows' keep-out short of the SRAM, so
# that they still cross the rails of the rows beside it; at the full
# keep-out those rails got no via up along the SRAM's width.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $halo_x [expr {$halo_y / 2}] $halo_x [expr {$halo_y / 2}]]
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ===========================================================================
# Bumps
# ===========================================================================

# The engine is fed from 16 um bumps in two rows at a quarter and three
# quarters of the core height, 32.4 um apart along each row, with VDD and
# VSS alternating along a row and from one row to the other. Each bump feeds
# its net's M9 straps under it at three heights 6 um apart. The list of
# those points is written for the sign-off configuration.
set bump_pitch [top_setting TOP_BUMP_PITCH 32.4]
set bump_reach 8.0
set core [[ord::get_db_block] getCoreArea]
set die  [[ord::get_db_block] getDieArea]
set sources {VDD {} VSS {}}
foreach row {0 1} {
  set y [top_microns [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / 4}]]
  set column 0
  for {set x [expr {$bump_pitch / 2}]} {$x < [top_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set strap_x [top_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($strap_x - $x) > $bump_reach} continue
        foreach dy {-6.0 0.0 6.0} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
      }
    }
    incr column
  }
}
if {[info exists ::env(STAGE_DIR)]} {
  set file [open [file join $::env(STAGE_DIR) reports power_sources.toml] w]
  dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
}
