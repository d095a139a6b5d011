# ---------------------------------------------------------------------------
# spare_picture.tcl
# Routed level with its spare cells highlighted
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Spare cells in one highlight group, tie cells in another
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster suffix]} continue
  gui::highlight_inst [$inst getName] [expr {$suffix in {tielo tiehi} ? 1 : 0}]
  incr spares

  # Each cluster's number beside its tie-low cell
  if {$suffix eq "tielo"} {
    set box [$inst getBBox]
    add_label -position [list [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu)}]] \
      -anchor "bottom left" -color white -size $::env(PICTURE_LABEL) $cluster
  }
}
if {!$spares} {
  error "no spare cell in $::env(PICTURE_DEF)"
}
puts "picture: $spares spare and tie cells"

# Signal wires stay out, so that the clusters show over the cells
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false}]

set die  [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
