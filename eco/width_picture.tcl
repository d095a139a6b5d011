# ---------------------------------------------------------------------------
# width_picture.tcl
# Close-up PNG of the LOAD.FULL_WIDTH ECO
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The used spares, one name a line in the ECO's list
set file [open $::env(PICTURE_USED)]
set used {}
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of $::env(PICTURE_USED) is not in $::env(PICTURE_DEF)"
  }
  lappend used $inst
}
close $file
if {[llength $used] == 0} {
  error "no spare in $::env(PICTURE_USED)"
}

# The window spans the used spares, which reach from the loader at the
# west edge to the register file, with a margin
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach inst $used {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {4 * $dbu}]
set die    [$block getDieArea]
set area [list \
  [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] \
  [expr {max([$die yMin], $y0 - 6 * $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] \
  [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]

# The used spares in one highlight group, the signal nets on their pins
# (tie nets aside) focused
set nets {}
foreach inst $used {
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_lo [$net getName]]} continue
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
}
foreach net $nets {
  gui::focus_net [$block findNet $net]
}
puts "picture: [llength $used] spares, [llength $nets] nets, area $area um"

set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
