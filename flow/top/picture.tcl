# ---------------------------------------------------------------------------
# picture.tcl
# Small PNG of the routed engine from its DEF
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires on every layer; the supply nets would cover them
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# The engine is about five times wider than tall, so the picture is sized
# by its width, to about 1,600 pixels
set die   [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

save_image -resolution [expr {$width / 1600}] {*}$hidden $::env(PICTURE_PNG)
