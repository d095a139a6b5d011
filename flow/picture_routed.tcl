# ---------------------------------------------------------------------------
# picture_routed.tcl
# Small PNG of a routed layout from its DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires on every layer; the supply nets would cover them
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# About 600 pixels over the die's height
set die    [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

save_image -resolution [expr {$height / 600}] {*}$hidden $::env(PICTURE_PNG)
