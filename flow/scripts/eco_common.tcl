# Procedures shared by the routed ECO's sessions (eco.tcl, eco_route.tcl and eco_vt.tcl)

# Loads a stage's database with the flow's constraints sourced afresh on its clock trees, in
# place of the SDC that the stage wrote. The port budgets count from a register near the mean
# clock arrival (-reference_pin, sign-off's at_mean_arrival), and a written SDC keeps the
# register that was chosen when the constraints were last sourced, on the tree as it stood
# after the tree stage. The routed ECO's clock edits and hold cells move the mean, so on run
# a18's final database the written register's clock arrived about 26 ps after the mean at the
# fast corner: the flow read +17.1 ps of hold on scan_in[2] to control.sample_data[12]/SI
# where the constraints sourced afresh, as sign-off sources them, read -8.8 ps (sign-off
# -9.5 ps, with one corner loaded).
# The clock latencies that choose the register are those of the extracted wires (spef), read
# for each corner before the constraints; with spef empty, the database is loaded without
# constraints (the extraction session).
proc load_fresh { input spef } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$input.odb
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    log_cmd source $::env(LAYER_PARASITICS_FILE)
  } else {
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if { $spef eq "" } {
    return
  }
  read_extracted $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(NANTUCKET_SDC)]
  set_propagated_clock [all_clocks]
}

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

# Copies a file and dates the copy now: Tcl's file copy keeps the source's date, which made
# a stage's unchanged output older than its stamp, so that every later make redid the stage
# (seen on run a18's SLVT stage, which swapped nothing).
proc copy_dated { source target } {
  file copy -force $source $target
  file mtime $target [clock seconds]
}
