# ---------------------------------------------------------------------------
# picture.tcl
# PNG of a layout from its DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and M4 pins only: the rails and straps would hide the placement
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M4"} {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}

# About 1,000 pixels over the die's height
set die    [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

save_image -resolution [expr {$height / 1000}] {*}$hidden $::env(PICTURE_PNG)
