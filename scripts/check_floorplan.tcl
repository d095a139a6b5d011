# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed DEF
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: a copy of the placed tile's DEF in a
# temporary folder, with the pin e_plane[5] moved one M6 track (0.128 um)
# south, failed the chain track rule, and the run ended in FAIL with exit 1.

set level $::env(FLOORPLAN_LEVEL)
set def   $::env(FLOORPLAN_DEF)

foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failed 0

# Prints one line for a rule and the first items behind a failure
proc rule {name faults figure} {
  if {[llength $faults]} {
    set ::failed 1
    puts [format "FAIL  %-22s %s" $name $figure]
    foreach fault [lrange $faults 0 9] {
      puts "        $fault"
    }
    if {[llength $faults] > 10} {
      puts "        and [expr {[llength $faults] - 10}] more"
    }
  } else {
    puts [format "PASS  %-22s %s" $name $figure]
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc overlap {ax0 ay0 ax1 ay1 b} {
  expr {$ax0 < [$b xMax] && [$b xMin] < $ax1 && $ay0 < [$b yMax] && [$b yMin] < $ay1}
}

# ---------------------------------------------------------------------------
# Targets of each level
# ---------------------------------------------------------------------------

# Pin sides by name pattern, in the order they are tried
set sides(tile) {
  west  {w_*}
  east  {e_*}
  north {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set sides(top) {
  west  {wt_* act_*}
  east  {res_*}
  north {s_axi_* irq clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}
}

set plan_utilization $::env(FLOORPLAN_UTILIZATION)
set max_utilization  $::env(FLOORPLAN_UTILIZATION_MAX)
set signal_top       $::env(FLOORPLAN_SIGNAL_TOP)
set supply_top       $::env(FLOORPLAN_SUPPLY_TOP)
set flow_layers      $::env(FLOORPLAN_FLOW_LAYERS)
set max_channel      [expr {round($::env(FLOORPLAN_CHANNEL_MAX) * $dbu)}]
set halo_x           [expr {round($::env(FLOORPLAN_HALO_X) * $dbu)}]
set halo_y           [expr {round($::env(FLOORPLAN_HALO_Y) * $dbu)}]
set chain_count      $::env(FLOORPLAN_CHAINS)
set chain_balance    $::env(FLOORPLAN_CHAIN_BALANCE)

puts "floorplan of $level: $def"

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

set tiles  {}
set srams  {}
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "mxu_tile"} {
      lappend tiles $inst
    } else {
      lappend srams $inst
    }
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set tiles [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $tiles]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# The tile counts its cells over its core. The engine counts its own cells
# and SRAMs over the west and east regions, because the tile row, channels
# included, is set by the tiles and the channel rule.
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
}
set faults {}
if {$level eq "tile"} {
  set used   $cell_area
  set region [expr {double([$core dx]) * [$core dy]}]
} elseif {[llength $tiles]} {
  set used $cell_area
  foreach inst $srams {
    set used [expr {$used + [area [$inst getMaster]]}]
  }
  set row_west [[[lindex $tiles 0] getBBox] xMin]
  set row_east [[[lindex $tiles end] getBBox] xMax]
  set region [expr {(double($row_west - [$core xMin]) + ([$core xMax] - $row_east)) * [$core dy]}]
} else {
  set used   0.0
  set region 1.0
  lappend faults "no tile instances"
}
set utilization [expr {100.0 * $used / $region}]
if {$utilization > $max_utilization} {
  lappend faults [format "%.1f%% is over %s%%" $utilization $max_utilization]
}
rule utilization $faults [format "%.1f%% (plan %s%%, limit %s%%)" \
  $utilization $plan_utilization $max_utilization]

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    dict set pins [$bterm getName] {}
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pins [$bterm getName] [list [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set faults {}
set counts {west 0 east 0 north 0}
dict for {name shape} $pins {
  set planned ""
  foreach {side patterns} $sides($level) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    if {$planned ne ""} break
  }
  if {$planned eq ""} {
    lappend faults "$name has no planned side"
    continue
  }
  if {![llength $shape]} {
    lappend faults "$name has no pin shape"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  set on_side [dict get [dict create \
    west  [expr {$x0 <= [$die xMin]}] \
    east  [expr {$x1 >= [$die xMax]}] \
    north [expr {$y1 >= [$die yMax]}]] $planned]
  if {!$on_side} {
    lappend faults "$name is not on the $planned edge, at ([microns $x0], [microns $y0])"
  }
  dict incr counts $planned
}
rule pin_sides $faults [format "%d west, %d east, %d north" \
  [dict get $counts west] [dict get $counts east] [dict get $counts north]]

# ---------------------------------------------------------------------------
# Chain pin tracks
# ---------------------------------------------------------------------------

# Every chain bit's west and east pins share layer and track, so that
# identical tiles join straight across a channel
if {$level eq "tile"} {
  set faults {}
  set pairs 0
  dict for {name shape} $pins {
    if {![string match w_* $name]} continue
    set east "e_[string range $name 2 end]"
    if {![dict exists $pins $east]} {
      lappend faults "$name has no east twin"
      continue
    }
    lassign $shape west_layer - west_y0 - west_y1
    lassign [dict get $pins $east] east_layer - east_y0 - east_y1
    if {$west_layer ne $east_layer || $west_y0 + $west_y1 != $east_y0 + $east_y1} {
      lappend faults [format "%s on %s at y %s, %s on %s at y %s" $name $west_layer \
        [microns [expr {($west_y0 + $west_y1) / 2}]] $east $east_layer \
        [microns [expr {($east_y0 + $east_y1) / 2}]]]
    }
    incr pairs
  }
  rule chain_tracks $faults "$pairs west and east pairs"
} else {
  rule chain_tracks {} "the tile's own rule"
}

# ---------------------------------------------------------------------------
# Macro orientations
# ---------------------------------------------------------------------------

# Side of a macro that its signal pins face, after its orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set sum {west 0 east 0 south 0 north 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [list \
      [list west $x] [list east [expr {$width - $x}]] \
      [list south $y] [list north [expr {$height - $y}]]]] 0 0]
    dict incr sum $nearest
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sum] 0]
  set flip_x [dict get {R0 0 MY 1 MX 0 R180 1} [$inst getOrient]]
  set flip_y [dict get {R0 0 MY 0 MX 1 R180 1} [$inst getOrient]]
  if {$flip_x} {
    set side [string map {west east east west} $side]
  }
  if {$flip_y} {
    set side [string map {south north north south} $side]
  }
  return $side
}

# All tiles are R0. The SRAMs of a pair (NAME_lo and NAME_hi, with or
# without a wrapper's instance after them) face each other across their
# shared pin channel.
set faults {}
foreach inst $tiles {
  if {[$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
}
set pairs {}
foreach inst $srams {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "[$inst getName] is turned ([$inst getOrient])"
    continue
  }
  if {![regexp {^(.*?)_(lo|hi)(\W.*)?$} [$inst getName] -> pair half]} {
    lappend faults "[$inst getName] belongs to no pair"
    continue
  }
  dict set pairs $pair $half $inst
}
dict for {pair halves} $pairs {
  if {[dict size $halves] != 2} {
    lappend faults "$pair has one SRAM"
    continue
  }
  set a [dict get $halves lo]
  set b [dict get $halves hi]
  if {[[$a getBBox] xMin] > [[$b getBBox] xMin]} {
    lassign [list $b $a] a b
  }
  if {[pin_side $a] ne "east" || [pin_side $b] ne "west"} {
    lappend faults "$pair: [$a getName] faces [pin_side $a], [$b getName] faces [pin_side $b]"
  }
}
if {[llength $macros]} {
  rule macro_orientation $faults \
    "[llength $tiles] tiles, [llength $srams] SRAMs in [dict size $pairs] pairs"
} else {
  rule macro_orientation $faults "no macros at this level"
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

set faults {}
set widest 0
for {set t 1} {$t < [llength $tiles]} {incr t} {
  set west [lindex $tiles [expr {$t - 1}]]
  set east [lindex $tiles $t]
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set widest [expr {max($widest, $width)}]
  if {$width > $max_channel || $width < 0} {
    lappend faults "[$west getName] to [$east getName]: [microns $width] um"
  }
  if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
    lappend faults "[$east getName] is out of the row of [$west getName]"
  }
}
if {[llength $tiles] > 1} {
  rule channels $faults [format "widest %s um (limit %s um)" [microns $widest] [microns $max_channel]]
} else {
  rule channels $faults "no tile row at this level"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# The flow's layer settings, the pins, and every wire that the DEF holds
proc layer_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}

set faults {}
foreach range $flow_layers {
  lassign [split $range -] bottom top
  if {[layer_level $top] > [layer_level $signal_top]} {
    lappend faults "the flow's setting $range reaches above $signal_top"
  }
}
dict for {name shape} $pins {
  if {[llength $shape] && [layer_level [lindex $shape 0]] > [layer_level $signal_top]} {
    lappend faults "pin $name on [lindex $shape 0]"
  }
}

set used {}
set section ""
set channel [open $def]
while {[gets $channel line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS)\s} $line -> section]} continue
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} continue
  foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    dict set used $section $layer 1
  }
}
close $channel

set wire_layers {}
foreach {section limit} [list NETS $signal_top SPECIALNETS $supply_top] {
  if {![dict exists $used $section]} continue
  foreach layer [dict keys [dict get $used $section]] {
    lappend wire_layers $layer
    if {[layer_level $layer] > [layer_level $limit]} {
      lappend faults "[string tolower $section] wire on $layer"
    }
  }
}
rule routing_layers $faults [format "signals to %s, supplies to %s; wires on %s" \
  $signal_top $supply_top [join [lsort -unique $wire_layers] ,]]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No standard cell within a macro's halo
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    if {[overlap $x0 $y0 $x1 $y1 [$inst getBBox]]} {
      lappend faults "[$inst getName] within the halo of [$macro getName]"
    }
  }
}
if {[llength $macros]} {
  rule keep_outs $faults [format "%d macros, halo %s by %s um" \
    [llength $macros] [microns $halo_x] [microns $halo_y]]
} else {
  rule keep_outs $faults "no macros at this level"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Flops of each chain in the tile, from the tile's own stitch report
set tile_chains {}
if {[llength $tiles]} {
  set channel [open $::env(FLOORPLAN_TILE_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain flops]} {
      dict set tile_chains $chain $flops
    }
  }
  close $channel
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# A cell with one signal input and one output, such as a buffer
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next links of a chain from a net: a scan input, a latch, a tile's scan
# input or a scan output port, searched through up to 64 repeaters, since
# repair buffers long scan hops of the routed engine, some with over twenty
proc chain_links {net} {
  set links {}
  set nets [list $net]
  set depth 0
  while {[llength $nets] && $depth < 64} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
          lappend links [list port $index]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend links [list tile $inst $index]
          }
        } elseif {[is_scan_flop $inst]} {
          if {$pin eq "SI"} {
            lappend links [list flop $inst]
          }
        } elseif {[[$inst getMaster] isSequential]} {
          if {$pin eq "D"} {
            lappend links [list latch $inst]
          }
        } elseif {[is_repeater $inst]} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
    incr depth
  }
  return $links
}

# The clock port behind a clock pin, through clock gates and repeaters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net NULL
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } else {
      break
    }
  }
  return unknown
}

set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set faults {}
set chains {}
set seen {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set flops   0
  set domains {}
  set net     [$bterm getNet]
  set ended   0
  set last    scan_in\[$chain\]
  for {set step 0} {$step < 1000000} {incr step} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      lappend faults "chain $chain splits or stops after $flops flops at $last ([llength $links] next links)"
      break
    }
    lassign [lindex $links 0] kind inst index
    if {$kind eq "port"} {
      if {$inst != $chain} {
        lappend faults "chain $chain ends at scan_out\[$inst\]"
      }
      set ended 1
      break
    }
    if {$kind eq "tile"} {
      if {![dict exists $tile_chains $index]} {
        lappend faults "chain $chain passes tile chain $index, which the tile's report lacks"
        break
      }
      incr flops [dict get $tile_chains $index]
      dict set domains clk 1
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      lappend faults "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set seen [$inst getName] 1
    set last [$inst getName]
    if {$kind eq "flop"} {
      incr flops
      dict set domains [clock_port [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [[$inst findITerm Q] getNet]
      }
    } else {
      set net [output_net $inst]
    }
  }
  if {[dict size $domains] > 1} {
    lappend faults "chain $chain mixes the clocks [dict keys $domains]"
  }
  dict set chains $chain [list $flops [lindex [dict keys $domains] 0] $ended]
}

set chained 0
dict for {name -} $seen {
  if {[is_scan_flop [$block findInst $name]]} {
    incr chained
  }
}
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
if {$chain_count ne "" && [dict size $chains] != $chain_count} {
  lappend faults "[dict size $chains] chains, the plan has $chain_count"
}

# The chains on clk are balanced; another clock's chain stands apart
set lengths {}
set summary {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] flops domain
  lappend summary "$chain:$flops"
  if {$domain eq "clk"} {
    lappend lengths $flops
  }
}
set spread 0.0
if {[llength $lengths]} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread   [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  if {$spread > $chain_balance} {
    lappend faults [format "clk chains from %d to %d flops, %.1f%% apart" \
      $shortest $longest [expr {100 * $spread}]]
  }
} else {
  lappend faults "no chain on clk"
}
rule scan_chains $faults [format "%d chains, clk chains %.1f%% apart (limit %s%%); %s" \
  [dict size $chains] [expr {100 * $spread}] [expr {100 * $chain_balance}] [join $summary " "]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {$failed} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
