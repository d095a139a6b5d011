# ---------------------------------------------------------------------------
# report.tcl
# Timing, area and placement figures of a stage
# ---------------------------------------------------------------------------

# Writes the stage's timing paths and a summary of its figures
proc report_stage {} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set prefix $::reports/$::stage

  # Paths
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $prefix.setup.txt
  report_checks -path_delay max -group_path_count 200 -format end \
    -digits 1 > $prefix.setup_ends.txt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $prefix.hold.txt

  # Cells, area and utilization; taps count in the area, as sign-off has it
  set cells 0
  set flops 0
  set area  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    incr cells
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core   [$block getCoreArea]
  set width  [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set area   [expr {$area / $dbu / $dbu}]

  set summary [open $prefix.summary.txt w]
  puts $summary [format "%-24s %s"     stage           $::stage]
  puts $summary [format "%-24s %d"     cells           $cells]
  puts $summary [format "%-24s %d"     scan_flops      $flops]
  puts $summary [format "%-24s %.1f"   cell_area_um2   $area]
  puts $summary [format "%-24s %.2f"   core_width_um   $width]
  puts $summary [format "%-24s %.2f"   core_height_um  $height]
  puts $summary [format "%-24s %.1f"   utilization_pct [expr {100 * $area / ($width * $height)}]]
  puts $summary [format "%-24s %.1f"   setup_slack_ps  [worst_slack -max]]
  puts $summary [format "%-24s %.1f"   setup_wns_ps    [expr {min(0, [worst_slack -max])}]]
  puts $summary [format "%-24s %.1f"   setup_tns_ps    [total_negative_slack -max]]
  puts $summary [format "%-24s %.1f"   hold_slack_ps   [worst_slack -min]]
  close $summary
}
