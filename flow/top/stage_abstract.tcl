# ---------------------------------------------------------------------------
# stage_abstract.tcl
# LEF abstract and netlist of the routed engine
# ---------------------------------------------------------------------------

source flow/load.tcl

set design $::env(DESIGN)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $stage_dir/$design.full.lef

# Above the top signal layer only the supply mesh is drawn. The abstract
# blocks each such layer over the whole outline, which would close the gaps
# between the straps to the chip's own wires, so those layers keep the mesh
# shapes alone.
set top_signal_layer [lindex [split $::env(PLACE_SIGNAL_LAYERS) -] end]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_signal_level} continue
      lappend mesh_shapes([$layer getName]) [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set mesh_layers [lsort [array names mesh_shapes]]

# Obstructions rewritten layer by layer
set full  [open $stage_dir/$design.full.lef]
set lef   [open $stage_dir/$design.lef.new w]
set in_obstructions 0
set obstructions_written 0
set layer ""
while {[gets $full line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $mesh_layers} continue
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    foreach mesh_layer $mesh_layers {
      puts $lef "    LAYER $mesh_layer ;"
      puts $lef [join $mesh_shapes($mesh_layer) \n]
    }
    set in_obstructions 0
    set obstructions_written 1
  } elseif {$in_obstructions && $layer in $mesh_layers} {
    continue
  }
  puts $lef $line
}
close $full
close $lef
if {!$obstructions_written} {
  error "abstract: $design.full.lef has no obstructions to rewrite"
}
file delete $stage_dir/$design.full.lef
file rename -force $stage_dir/$design.lef.new $stage_dir/$design.lef

set summary [open $reports/$stage.txt w]
foreach layer $mesh_layers {
  puts $summary [format "%-28s %d" "supply_obstructions_$layer" [llength $mesh_shapes($layer)]]
}
close $summary

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Taps, fillers and decaps have no logic and stay out of the netlist
write_verilog -remove_cells $::env(TOP_PHYSICAL_CELLS) $stage_dir/final.v
