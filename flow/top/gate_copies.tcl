# ---------------------------------------------------------------------------
# gate_copies.tcl
# Private copies of shared gates for far loads
# ---------------------------------------------------------------------------

# Synthesis shares the reset logic of the whole engine and the raw reset
# gates of the ports among them, so one gate serves loads at both ends of
# the die and is placed among the many in the west region. Paths from there
# to the east region and to the ports cross the die twice. The loads named
# below get their own copies of the shared gates in front of them, driven
# from the same sources, so that placement can put each copy next to its
# loads.

set block [ord::get_db_block]

proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Gates in front of nets, up to ports, registers and macros
proc gate_cone {nets} {
  set cone {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set inst [gate_driver $net]
    if {$inst eq "NULL" || [dict exists $cone $inst]} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# Copies each gate in front of the sink pins whose output also has loads
# elsewhere, and moves the sinks and the cone's own loads to the copies.
# Returns the number of copies.
proc gate_copies {sinks suffix} {
  set block [ord::get_db_block]
  set sink_set {}
  set nets {}
  foreach sink $sinks {
    dict set sink_set $sink 1
    lappend nets [$sink getNet]
  }
  set cone [gate_cone $nets]

  # A gate is shared when its output has a load outside the cone, or a
  # load on a shared gate, whose original goes on serving the outside
  set shared {}
  foreach inst [dict keys $cone] {
    set net [[gate_output $inst] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $cone [$load getInst]] && ![dict exists $sink_set $load]} {
        dict set shared $inst $net
      }
    }
    foreach bterm [$net getBTerms] {
      if {![dict exists $sink_set $bterm]} {
        dict set shared $inst $net
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $cone] {
      if {[dict exists $shared $inst]} continue
      set net [[gate_output $inst] getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [dict exists $shared [$load getInst]]} {
          dict set shared $inst $net
          set grown 1
          break
        }
      }
    }
  }

  # Copies on nets of their own, with the inputs of their originals
  set copies {}
  set readers {}
  dict for {inst net} $shared {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]_$suffix"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    dict set copies $inst $copy_net
    dict set readers $copy 1
  }

  # The sinks, the cone's unshared gates and the copies read the copies
  dict for {inst copy_net} $copies {
    set net [dict get $shared $inst]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set reader [$load getInst]
      if {[dict exists $sink_set $load] || [dict exists $readers $reader]
          || ([dict exists $cone $reader] && ![dict exists $shared $reader])} {
        $load connect $copy_net
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $sink_set $bterm]} {
        $bterm connect $copy_net
      }
    }
  }
  return [dict size $copies]
}

# ===========================================================================
# Ports behind a raw reset
# ===========================================================================

# Every output that a raw reset input reaches through gates alone
set resets {}
foreach name {rst_n aresetn} {
  dict set resets [[$block findBTerm $name] getNet] 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set reached 0
  foreach inst [dict keys [gate_cone [list [$bterm getNet]]]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $resets [$iterm getNet]]} {
        set reached 1
      }
    }
  }
  if {$reached} {
    puts "gate copies: [gate_copies [list $bterm] [$bterm getName]] for port [$bterm getName]"
  }
}

# ===========================================================================
# East of the reset synchronizer
# ===========================================================================

# The tiles take their reset on their north edges along the row, the row
# pipeline stands in fences in the channels, and the output stage and its
# SRAMs at the east end. Those east of the reset synchronizer's fence get
# copies of their own, the row's apart from the output stage's, so that each
# set can stand among its loads. The floorplan's places tell where they are.
proc planned_x {inst} {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[regexp {^u_output} [$inst getName]]} {
    return [[[ord::get_db_block] getDieArea] xMax]
  }
  return 0
}

set reset_box [lindex [[$block findRegion clk_reset_sync] getBoundaries] 0]
set reset_x   [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set sinks {row {} east {}}
foreach inst [$block getInsts] {
  if {[planned_x $inst] <= $reset_x} continue
  set master [$inst getMaster]
  set side [expr {[regexp {^u_output} [$inst getName]] ? "east" : "row"}]
  if {[$master getName] eq "mxu_tile"} {
    dict lappend sinks $side [$inst findITerm rst_n]
    continue
  }
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni {CLK clk}} {
      dict lappend sinks $side $iterm
    }
  }
}
dict for {side pins} $sinks {
  puts "gate copies: [gate_copies $pins $side] for [llength $pins] pins east of the reset synchronizer ($side)"
}
