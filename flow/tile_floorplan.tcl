# ---------------------------------------------------------------------------
# tile_floorplan.tcl
# Tile outline, rows, tracks, pins and taps
# ---------------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The rows are made of the taps' site, which every standard cell shares
set site        [[[ord::get_db] findMaster $::env(TILE_TAP_CELL)] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set core_width  [expr {$::env(TILE_CORE_SITES) * $site_width}]
set core_height [expr {$::env(TILE_CORE_ROWS) * $row_height}]
set margin_x    [expr {$::env(TILE_MARGIN_SITES) * $site_width}]
set margin_y    [expr {$::env(TILE_MARGIN_ROWS) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_left] [microns $core_bottom] \
                   [microns $core_right] [microns $core_top]]

# Tracks as the kit lays them, in step with the rows, because the core's
# margins are whole rows and sites
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Power strap positions
# ---------------------------------------------------------------------------

# The grid stage centres a VDD and VSS strap pair in each slot of one pitch
# on M5 and M6. Pins stay off the tracks under a pair, with one track of
# clearance, so that their wires run free into the core.
set grid_pitch [expr {round($::env(TILE_GRID_PITCH) * $dbu)}]

proc strap_keepouts {layer start end width spacing} {
  set clearance [[$::tech findLayer $layer] getPitch]
  set half_pair [expr {round(($width + $spacing / 2.0) * $::dbu) + $clearance}]
  set keepouts {}
  for {set centre [expr {$start + $::grid_pitch / 2}]} {$centre < $end} {incr centre $::grid_pitch} {
    lappend keepouts [list [expr {$centre - $half_pair}] [expr {$centre + $half_pair}]]
  }
  return $keepouts
}

set m5_keepouts [strap_keepouts M5 $core_left $core_right $::env(TILE_M5_WIDTH) $::env(TILE_M5_SPACING)]
set m6_keepouts [strap_keepouts M6 $core_bottom $core_top $::env(TILE_M6_WIDTH) $::env(TILE_M6_SPACING)]

# ---------------------------------------------------------------------------
# Pin tracks
# ---------------------------------------------------------------------------

# Free tracks of each pin layer, as coordinates across the layer's direction
proc free_tracks {layer keepouts} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  foreach track $tracks {
    set blocked 0
    foreach keepout $keepouts {
      if {$track >= [lindex $keepout 0] && $track <= [lindex $keepout 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

set tracks(M4) [free_tracks M4 {}]
set tracks(M5) [free_tracks M5 $m5_keepouts]
set tracks(M6) [free_tracks M6 $m6_keepouts]

# Takes the free track of a layer nearest to a coordinate
proc take_track {layer target} {
  upvar #0 tracks($layer) free
  set best 0
  for {set index 1} {$index < [llength $free]} {incr index} {
    if {abs([lindex $free $index] - $target) < abs([lindex $free $best] - $target)} {
      set best $index
    }
  }
  set track [lindex $free $best]
  set free  [lreplace $free $best $best]
  return $track
}

# ---------------------------------------------------------------------------
# Chain pins (west and east edges)
# ---------------------------------------------------------------------------

# Column c owns bits 32c to 32c+31 of every chain, and its band is the c-th
# from the north edge. Each bit's west and east pins share one track, on M4
# and M6 in turn, so identical tiles join straight across the channel. The
# sidebands sit at the middle of the tile, where all bands are nearest.
proc bus_width {name} {
  set width 0
  foreach bterm [$::block getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

set bands       $::env(TILE_BANDS)
set band_height [expr {$core_height / $bands}]
set band_bits   [expr {[bus_width w_plane] / $bands}]

for {set band 0} {$band < $bands} {incr band} {
  set bits {}
  if {$band == $bands / 2} {
    foreach chain {act_ctl res_ctl} {
      for {set bit 0} {$bit < [bus_width w_$chain]} {incr bit} {
        lappend bits [list $chain $bit]
      }
    }
  }
  foreach chain {plane act res} {
    for {set bit [expr {$band * $band_bits}]} {$bit < ($band + 1) * $band_bits} {incr bit} {
      lappend bits [list $chain $bit]
    }
  }
  if {$band == $bands / 2 - 1} {
    for {set bit 0} {$bit < [bus_width w_plane_ctl]} {incr bit} {
      lappend bits [list plane_ctl $bit]
    }
  }

  set band_top [expr {$core_top - $band * $band_height}]
  set step     [expr {double($band_height) / [llength $bits]}]
  set slot     0
  foreach pair $bits {
    lassign $pair chain bit
    set layer [expr {$slot % 2 ? "M6" : "M4"}]
    set y     [microns [take_track $layer [expr {round($band_top - ($slot + 0.5) * $step)}]]]
    place_pin -pin_name "w_${chain}\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "e_${chain}\[$bit\]" -layer $layer -location [list [microns $die_width] $y] -force_to_die_boundary
    incr slot
  }
}

# ---------------------------------------------------------------------------
# Clock, reset and scan pins (north edge)
# ---------------------------------------------------------------------------

# clk is at the middle, so that one buffer in the channel between two tiles
# reaches both over equal spurs. Each scan_out pin sits near the east end,
# across the channel from the next tile's scan_in pin near its west end.
set north_pins [list clk 0.5 rst_n 0.45 scan_en 0.4 test_mode 0.55]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_pins "scan_in\[$chain\]"  [expr {0.04 + 0.025 * $chain}]
  lappend north_pins "scan_out\[$chain\]" [expr {0.785 + 0.025 * $chain}]
}

foreach {pin share} $north_pins {
  set x [microns [take_track M5 [expr {round($die_width * $share)}]]]
  place_pin -pin_name $pin -layer M5 -location [list $x [microns $die_height]] -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $::env(TILE_TAP_DISTANCE) \
  -tapcell_master $::env(TILE_TAP_CELL) \
  -endcap_master  $::env(TILE_TAP_CELL)

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

# Every port has a pin, and every chain bit's two pins share layer and track
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "[$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set pin_track([$bterm getName]) [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach name [array names pin_track "w_*"] {
  set east "e_[string range $name 2 end]"
  if {$pin_track($name) ne $pin_track($east)} {
    error "$name and $east are not on one track: $pin_track($name), $pin_track($east)"
  }
}

# Pin tracks used in each band, against the tracks of the band
set report [open $reports/$stage.pins.txt w]
puts $report [format "%-5s %-6s %5s %7s %6s" band layer pins tracks share]
for {set band 0} {$band < $bands} {incr band} {
  set band_top    [expr {$core_top - $band * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  foreach layer {M4 M6} {
    set pitch [[$tech findLayer $layer] getPitch]
    set pins  0
    foreach name [array names pin_track "w_*"] {
      lassign $pin_track($name) pin_layer y
      if {$pin_layer eq $layer && $y >= $band_bottom && $y < $band_top} {
        incr pins
      }
    }
    set band_tracks [expr {$band_height / $pitch}]
    puts $report [format "%-5d %-6s %5d %7d %5.1f%%" $band $layer $pins $band_tracks [expr {100.0 * $pins / $band_tracks}]]
  }
}
close $report

report_design_area > $reports/$stage.area.txt
save_stage
