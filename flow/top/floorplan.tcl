# ---------------------------------------------------------------------------
# floorplan.tcl
# Engine outline, macro rows, pins and keep-outs
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] queries.tcl]

# ===========================================================================
# Macros by query
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set tiles [top_tiles $block]
set srams [top_srams $block]
set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[dict get $srams weight0 lo] getMaster]

set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_width  [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# ===========================================================================
# Grids
# ===========================================================================

set site_name    [top_setting TOP_SITE asap7sc7p5t]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width   [$site getWidth]
set row_height   [$site getHeight]
set m4_pitch     [[$tech findLayer M4] getPitch]
set m5_pitch     [[$tech findLayer M5] getPitch]
set m6_pitch     [[$tech findLayer M6] getPitch]

# Macros stand on the track grids, so that the tile's north pins on M5, its
# chain pins on M4 and M6 and the SRAM pins on M4 fall on the engine's own
# tracks.
set macro_x_grid $m5_pitch
set macro_y_grid $m4_pitch
set tile_y_grid  [top_lcm $m4_pitch $m6_pitch]

# ===========================================================================
# Tile row
# ===========================================================================

set channel_width [top_snap [top_um [top_setting TOP_CHANNEL_WIDTH 8.0]] $macro_x_grid]
if {$channel_width > [top_um 10.0]} {
  error "channel of [top_microns $channel_width] um is over the specification's 10 um"
}
set tile_pitch  [expr {$tile_width + $channel_width}]
set tile_count  [dict size $tiles]
set row_width   [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel_width}]

# The core rows start just above a thin south margin, which keeps the lowest
# rail inside the die, and end just above the tiles, which stand on the
# track grid. The north margin above the core is left to routing.
set south_margin [top_snap_up [top_um [top_setting TOP_SOUTH_MARGIN 0.5]] $row_height]
set tile_y       [top_snap_up $south_margin $tile_y_grid]
set core_rows    [expr {($tile_y + $tile_height - $south_margin + $row_height - 1) / $row_height}]
set core_height  [expr {$core_rows * $row_height}]
set core_top     [expr {$south_margin + $core_height}]
set north_margin [top_snap [top_um [top_setting TOP_NORTH_MARGIN 5.0]] $row_height]

# ===========================================================================
# West and east regions
# ===========================================================================

# Engine utilization is the engine's own cells and SRAMs over the area of the
# two regions. The synthesized cell area grows by scan flops, the clock tree,
# repair and hold buffers, and taps before the layout is done.
set utilization  [top_setting TOP_UTILIZATION 0.52]
set cell_growth  [top_setting TOP_CELL_GROWTH 1.6]
set cell_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set sram_area    [expr {[llength [top_sram_list $srams]] * double($sram_width) * $sram_height}]
set engine_area  [expr {$cell_area * $cell_growth + $sram_area}]
set regions_width [expr {$engine_area / ($utilization * $core_height)}]

set halo_x      [top_snap [top_um [top_setting TOP_HALO_X 1.08]] $site_width]
set halo_y      [top_snap [top_um [top_setting TOP_HALO_Y 0.54]] $row_height]
set pin_channel [top_snap [top_um [top_setting TOP_SRAM_CHANNEL 8.0]] $macro_x_grid]
set back_gap    [top_snap [expr {2 * $halo_x}] $macro_x_grid]
set launch_width  [top_snap [top_um [top_setting TOP_LAUNCH_WIDTH 8.0]] $macro_x_grid]
set capture_width [top_snap [top_um [top_setting TOP_CAPTURE_WIDTH 6.0]] $macro_x_grid]
set port_width    [top_snap [top_um [top_setting TOP_PORT_WIDTH 8.0]] $macro_x_grid]
set loader_least  [top_um [top_setting TOP_LOADER_WIDTH 10.0]]

# East: capture of the result chain, the output SRAM pair, the skid buffer
# and result pins.
set pair_width  [expr {2 * $sram_width + $pin_channel}]
set east_width  [expr {$capture_width + $pair_width + $port_width}]

# West: loader and activation writer at the edge, two activation pairs and
# two weight pairs back to back, and the launch registers against tile 0.
set pair_order  {act0 act1 weight0 weight1}
set pair_count  [llength $pair_order]
set west_fixed  [expr {$pair_count * $pair_width + ($pair_count - 1) * $back_gap + $launch_width}]
set loader_width [top_snap [expr {round($regions_width) - $east_width - $west_fixed}] $macro_x_grid]

# A speed grade gives the strip the 1.0 GHz engine's width, so that both
# grades share one outline whatever their cell areas
set loader_fixed [top_setting TOP_LOADER_STRIP ""]
if {$loader_fixed ne ""} {
  set loader_width [top_snap [top_um $loader_fixed] $macro_x_grid]
} elseif {$loader_width < $loader_least} {
  puts "floorplan: the loader strip is held at its least width, so utilization falls below [expr {100 * $utilization}]%"
  set loader_width [top_snap $loader_least $macro_x_grid]
}

# Macro origins from west to east, each on the grid and no closer than the
# widths above
set sram_x {}
set x $loader_width
foreach pair $pair_order {
  dict set sram_x $pair lo $x
  set x [top_snap_up [expr {$x + $sram_width + $pin_channel}] $macro_x_grid]
  dict set sram_x $pair hi $x
  set x [top_snap_up [expr {$x + $sram_width + $back_gap}] $macro_x_grid]
}
set row_x [top_snap_up [expr {$x - $back_gap + $launch_width}] $macro_x_grid]
set west_width $row_x

set x [top_snap_up [expr {$row_x + $row_width + $capture_width}] $macro_x_grid]
dict set sram_x output lo $x
set x [top_snap_up [expr {$x + $sram_width + $pin_channel}] $macro_x_grid]
dict set sram_x output hi $x
set die_width  [top_snap_up [expr {$x + $sram_width + $port_width}] $site_width]
set east_width [expr {$die_width - $row_x - $row_width}]

# ===========================================================================
# Outline
# ===========================================================================

set die_height  [expr {$core_top + $north_margin}]
initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 [top_microns $die_width] [top_microns $die_height]] \
  -core_area [list 0 [top_microns $south_margin] [top_microns $die_width] [top_microns $core_top]]

source [file join [top_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] openRoad make_tracks.tcl]

# Signals use M2 to M7. M1 carries only the rails and cell pins, and M8 and
# M9 belong to the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# ===========================================================================
# Macro placement
# ===========================================================================

for {set t 0} {$t < $tile_count} {incr t} {
  top_place_macro [dict get $tiles $t] [expr {$row_x + $t * $tile_pitch}] $tile_y R0
}

# SRAMs sit mid-height, so that each pair's read data reaches the north and
# south halves of tile 0 alike. In a pair the SRAM holding bits 127:0 is
# mirrored, so that both pin edges face the shared channel.
set sram_y [expr {$south_margin + [top_snap [expr {($core_height - $sram_height) / 2}] $macro_y_grid]}]
dict for {pair halves} $sram_x {
  top_place_macro [dict get $srams $pair lo] [dict get $halves lo] $sram_y MY
  top_place_macro [dict get $srams $pair hi] [dict get $halves hi] $sram_y R0
}

# ===========================================================================
# Taps and keep-outs
# ===========================================================================

# The endcaps are taps too, so the short rows of the channels are covered.
set tap_cell [top_setting TOP_TAP_CELL TAPCELL_ASAP7_75t_R]
tapcell \
  -distance        [top_setting TOP_TAP_DISTANCE 25] \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    [top_microns $halo_x] \
  -halo_width_y    [top_microns $halo_y]

# The clk reset synchronizer drives the ready outputs at the west edge and
# res_valid at the east edge within half a period, so it is fenced into the
# north end of the channel nearest the middle of the die, and rst_n enters
# above it.
set fence_height [top_um [top_setting TOP_CHANNEL_FENCE 20.0]]
set reset_channel [expr {max(0, min($tile_count - 2,
  int(floor((double($die_width) / 2 - $row_x - $tile_width) / $tile_pitch + 0.5))))}]
set x0 [expr {$row_x + $reset_channel * $tile_pitch + $tile_width + $halo_x}]
set x1 [expr {$row_x + ($reset_channel + 1) * $tile_pitch - $halo_x}]
set reset_x [expr {($x0 + $x1) / 2}]
top_fence $block clk_reset_sync [top_clk_reset_sync $block] \
  $x0 [expr {$core_top - $fence_height}] $x1 $core_top

# Row pipeline stages are fenced into the north end of the channels, where
# the event wires cross the row, or just below the reset synchronizer. Stage
# 1 takes the channel nearest the output stage and the last stage the one
# nearest the sequencer.
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {u_row_pipe\W+g_stage\\?\[(\d+)\\?\]} [$inst getName] -> pipe_stage]} {
    dict lappend stages $pipe_stage $inst
  }
}
set stage_count [dict size $stages]
dict for {pipe_stage insts} $stages {
  set channel [expr {$stage_count > 1 ?
    round(double($tile_count - 2) * ($stage_count - $pipe_stage) / ($stage_count - 1)) : $tile_count / 2}]
  set x0 [expr {$row_x + $channel * $tile_pitch + $tile_width + $halo_x}]
  set x1 [expr {$row_x + ($channel + 1) * $tile_pitch - $halo_x}]
  set y1 [expr {$channel == $reset_channel ? $core_top - $fence_height : $core_top}]
  top_fence $block "row_pipe_stage$pipe_stage" $insts $x0 [expr {$y1 - $fence_height}] $x1 $y1
}

# ===========================================================================
# Pins
# ===========================================================================

# The clock enters above the middle channel and the signals that reach every
# tile beside it. Layers: M7 for the clock, M5 on the north edge, M4 and M6 on
# the west and east edges.
set middle_channel [expr {$tile_count / 2 - 1}]
set clock_x [expr {$row_x + $middle_channel * $tile_pitch + $tile_width + $channel_width / 2}]
set pin_y   $die_height
set pin_offset [top_um 4.32]
place_pin -pin_name clk       -layer M7 -location [list [top_microns $clock_x] [top_microns $pin_y]] -force_to_die_boundary
place_pin -pin_name scan_en   -layer M5 -location [list [top_microns [expr {$clock_x + $pin_offset}]] [top_microns $pin_y]] -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 -location [list [top_microns [expr {$clock_x + 2 * $pin_offset}]] [top_microns $pin_y]] -force_to_die_boundary

# rst_n goes to its synchronizer alone, so it enters above it near the
# middle of the north edge rather than beside the clock.
place_pin -pin_name rst_n -layer M5 -location [list [top_microns $reset_x] [top_microns $pin_y]] -force_to_die_boundary

# Streams: activations on the south two thirds of the west edge, weights on
# the north third, results along the whole east edge. The handshake outputs
# come first, at the north end of each edge, nearest the clk reset
# synchronizer that gates them, so the activation stream's ready stands with
# the weight stream's. Bits follow
# evenly from bit 0, as the tile orders its chain bits, and alternate
# between M4 and M6.
set edge_margin 2.0
set south_end [expr {[top_microns $south_margin] + $edge_margin}]
set north_end [expr {[top_microns $core_top] - $edge_margin}]
set split     [expr {$south_end + ($north_end - $south_end) * 2.0 / 3.0}]
set activation_pins [concat act_valid [top_bus act_data 256]]
set weight_pins     [concat wt_ready act_ready wt_valid [top_bus wt_data 128]]
set result_pins     [concat res_valid res_last res_ready [top_bus res_data 256]]
top_spread_pins $weight_pins     0.0 $north_end [expr {$split + 1.0}]
top_spread_pins $activation_pins 0.0 [expr {$split - 1.0}] $south_end
top_spread_pins $result_pins     [top_microns $die_width] $north_end $south_end

# Registers, interrupt, aclk, aresetn and the engine's own chains over the
# west region. aresetn gates the AXI ready and valid outputs directly, so it
# stands among them.
set west_end [expr {[top_microns $west_width] - $edge_margin}]
set north_west [concat [top_ports s_axi_*] irq aclk aresetn \
  {scan_in[8]} {scan_in[9]} {scan_out[9]}]
set_io_pin_constraint -region top:$edge_margin-$west_end -pin_names $north_west

# Tile chains enter above tile 0 and leave above tile 7. Chain 8 ends with
# the row pipeline's registers in the channels, so it leaves above tile 7 too.
set chain_reach [top_um 8.64]
set first_tile_x [expr {$row_x}]
set last_tile_x  [expr {$row_x + $row_width}]
set tile_scan_in  [lrange [top_bus scan_in 10] 0 7]
set east_scan_out [lrange [top_bus scan_out 10] 0 8]
set_io_pin_constraint \
  -region top:[top_microns [expr {$first_tile_x - $chain_reach}]]-[top_microns [expr {$first_tile_x + $chain_reach}]] \
  -pin_names $tile_scan_in
set_io_pin_constraint \
  -region top:[top_microns [expr {$last_tile_x - $chain_reach}]]-[top_microns [expr {$last_tile_x + $chain_reach}]] \
  -pin_names $east_scan_out

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance $edge_margin -min_distance 2 -min_distance_in_tracks

# A speed grade takes every signal pin's layer and shape from the 1.0 GHz
# engine's floorplan DEF, because the pin placer's choice on the north edge
# follows the netlist, and both grades must share one pin map.
set pin_source [top_setting TOP_PIN_SOURCE ""]
if {$pin_source ne ""} {
  set handle [open $pin_source]
  set text [read $handle]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]
      || $units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "floorplan: $pin_source is not in the database's units"
  }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pins]} {
    error "floorplan: $pin_source has no PINS section"
  }
  set pattern {\n\s+- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+}
  append pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+}
  append pattern {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {match name layer x0 y0 x1 y1 status x y} [regexp -all -inline $pattern $pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: pin $name of $pin_source is not in the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  if {$copied != $pin_count || $copied != [llength [$block getBTerms]]} {
    error "floorplan: $copied of $pin_count pins copied from $pin_source, for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins copied from $pin_source"
}

# ===========================================================================
# Record
# ===========================================================================

set placed_area [expr {$engine_area / (double($west_width + $east_width) * $core_height)}]
puts "floorplan: tile [top_microns $tile_width] x [top_microns $tile_height] um, channel [top_microns $channel_width] um, pitch [top_microns $tile_pitch] um"
puts "floorplan: die [top_microns $die_width] x [top_microns $die_height] um, core height [top_microns $core_height] um ($core_rows rows), north margin [top_microns $north_margin] um"
puts "floorplan: cells [format %.1f [expr {$cell_area / double($dbu) / $dbu}]] um2 x $cell_growth, SRAMs [format %.1f [expr {$sram_area / $dbu / $dbu}]] um2"
puts "floorplan: west [top_microns $west_width] um (loader strip [top_microns $loader_width]), east [top_microns $east_width] um, engine utilization [format %.1f [expr {100 * $placed_area}]]%"
