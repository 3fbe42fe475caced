# Macro clock pins off their gates while the tree is built

# The tree builder puts SRAM clock pins on a tree of their own, which clocked them well ahead
# of their flops. We take each macro's clock pin off its gate while the tree is built and put
# it back afterwards, in the post-tree hook.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 940 "Macro [$inst getName] has no clock"
  }

  # Gate beside the clock pin
  # Global placement leaves a macro's gate up by the stage logic, some 80 um from the pin. We
  # move it into the channel beside the pin before the tree is built, so the tree reaches it
  # there and the gated clock stays short.
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
    utl::error FLW 942 "Macro [$inst getName] is not clocked by a clock gate"
  }

  # A macro clock pin takes 25 fF, on which the ICGx1 from synthesis gives about 380 ps of
  # slew at the slow corner. An ICGx5 keeps it inside the limit.
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set gap [expr { round(1.5 * $dbu) }]
  if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
    set x [expr { [$macro_box xMin] - $gap - [[$gate getMaster] getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $gap }]
  }
  $gate setLocation $x [$pin_box yMin]

  lappend ::macro_clock_pins [list $clock_pin $net]
  $clock_pin disconnect
}
# Large gated branches split
# One stage gate of the synthesized netlist drives 4,672 registers across the whole band. Its
# branch came out some 90 ps later than every other one, and the tree builder and our balance
# script padded all the others to it (run a17: the ungated registers behind nine delay buffers).
# With CLOCK_GATE_GROUP_SINKS set, a gate whose clock output has more sinks is cloned: its
# sinks are bisected at the median of the longer side of their bounding box until no group has
# more, and each group gets a copy of the gate, with the same clock, enable and scan-enable
# nets, at the group's centre. The clones are cloned gates in the sense of the logic freeze,
# and equivalence proves each register's enable as before.
proc clock_gate_groups { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [clock_gate_groups [lrange $sorted $half end] $limit]]
}
if { [info exists ::env(CLOCK_GATE_GROUP_SINKS)] && $::env(CLOCK_GATE_GROUP_SINKS) ne "" } {
  set group_limit $::env(CLOCK_GATE_GROUP_SINKS)
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if { $gclk == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [llength $sinks] <= $group_limit } {
      continue
    }
    set master [$gate getMaster]
    set groups [clock_gate_groups $sinks $group_limit]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group { lindex $sink 1 }]
      set ys [lmap sink $group { lindex $sink 2 }]
      set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
      set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
      if { $index == 0 } {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        foreach pin { CLK ENA SE } {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
        $net setSigType [$gclk getSigType]
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      $inst setLocation [expr { $cx - [$master getWidth] / 2 }] [expr { $cy - [$master getHeight] / 2 }]
      $inst setPlacementStatus PLACED
      incr index
    }
    utl::info FLW 947 "Clock gate [$gate getName]: [llength $sinks] sinks split among [llength $groups] copies"
  }
}

# Other clock gates sized up
# An ICGx1 from synthesis drives the root of its branch weakly, and those branches came out up
# to 120 ps after the rest of the tree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
  }
}

detailed_placement
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins held off the tree, their gates beside them"
