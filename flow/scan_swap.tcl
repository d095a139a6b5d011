# ---------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ---------------------------------------------------------------------------

source flow/load.tcl

set block   [ord::get_db_block]
set from    $::env(SCAN_FROM)
set to      $::env(SCAN_TO)
set scan_en [$block findNet scan_en]

if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# The scan twin has the flop's pins and adds SE and SI, so the database
# cannot swap the master in place. A new instance takes over the pins and
# then the old one's name, so that registers keep their names. SI stays
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub "^${from}x" $master "${to}x" twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$master has no scan twin $twin_name"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Nothing plain may remain
set plain 0
foreach inst [$block getInsts] {
  if {[string match "${from}x*" [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops of $from are left"
}

set report [open $reports/$stage.txt w]
puts $report "scan flops swapped: $swapped"
close $report
puts "scan flops swapped: $swapped"

save_stage
