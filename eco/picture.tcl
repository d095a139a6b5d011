# ---------------------------------------------------------------------------
# picture.tcl
# Close-up PNG of the irq ECO: the new cells and their nets, in the routed
# engine around the register and the irq pin
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The new cells, as the ECO's report lists them (fill cells that it placed
# carry its prefix too, and are left out)
set report [open $::env(ECO_REPORT)]
set added {}
foreach line [split [read $report] \n] {
  if {[regexp {^cells_added\s+(.*)$} $line -> list]} {
    foreach {name master} [regsub -all {[(),]} $list { }] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cell $name of $::env(ECO_REPORT) is not in $::env(PICTURE_DEF)"
      }
      lappend added $inst
    }
  }
}
close $report
if {[llength $added] == 0} {
  error "no cells_added line in $::env(ECO_REPORT)"
}

# The window holds the new cells and the port's pin, with a margin
set port [$block findBTerm $::env(ECO_PORT)]
if {$port eq "NULL"} {
  error "no port $::env(ECO_PORT) in $::env(PICTURE_DEF)"
}
set boxes [list [$port getBBox]]
foreach inst $added {
  lappend boxes [$inst getBBox]
}
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
set die    [$block getDieArea]
set area [list \
  [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] \
  [expr {max([$die yMin], $y0 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] \
  [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]

# The new cells in one highlight group, the signal nets on their pins in another
set nets {}
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  add_label -position [list [expr {[$box xMax] / double($dbu) + 0.2}] [expr {[$box yMax] / double($dbu)}]] \
    -anchor "bottom left" -color white -size 10 [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
}
foreach net $nets {
  gui::focus_net [$block findNet $net]
}
puts "picture: [llength $added] cells, [llength $nets] nets, area $area um"

set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
