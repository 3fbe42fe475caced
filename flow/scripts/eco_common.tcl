# Procedures shared by the routed ECO's sessions (eco.tcl and eco_route.tcl)

proc read_extracted { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_line { report line } {
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

proc report_corners { report when } {
  set worst {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    report_line $report [format "%-6s %-6s setup %8.2f ps  hold %8.2f ps" $when $corner $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Removes the routed wires of the named nets, or of every signal net when names is "all". Clock
# nets keep theirs unless edited names them.
proc destroy_wires { block names keep_clocks edited } {
  set count 0
  if { $names eq "all" } {
    set nets [$block getNets]
  } else {
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    if { $keep_clocks && [$net getSigType] eq "CLOCK" && ![dict exists $edited [$net getName]] } {
      continue
    }
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}
