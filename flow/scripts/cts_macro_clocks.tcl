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
