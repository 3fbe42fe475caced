# Last setup and hold repair on the routed database, up to the patch for a new detailed route

# A round reads the routed database, or the result of the round before it (ECO_INPUT), with its
# extraction, and writes the patch of ECO_OUTPUT, which eco_route.tcl routes in a session of
# its own; its reports carry ECO_TAG. The defaults are one round from 5_route to 6_1_fill.
# With ECO_STEP=hold, the session is the hold stage after the rounds: slew repair, the clock
# edits other than the useful skew, setup repair of misses only, and hold repair. A later round
# whose input meets setup at every corner passes it unchanged and leaves its hold misses and
# port registers to the hold stage: in run a18 the second round took setup from +16.0 to
# +9.1 ps, since each new route of every signal net moves the worst paths by some tens of ps.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set input [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route" }]
set output [expr { [env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "6_1_fill" }]
set tag [expr { [env_var_exists_and_non_empty ECO_TAG] ? $::env(ECO_TAG) : "" }]
set hold_only [env_var_equals ECO_STEP hold]
set report $::env(REPORTS_DIR)/6_eco$tag.rpt
set spef $::env(OBJECTS_DIR)/$input.spef
load_fresh $input [expr { [env_var_equals ECO_STEP extract] ? "" : $spef }]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# Master, place and connections of every cell, to find what repair and placement changed
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] $pins]
  }
  return $states
}

proc changed_cells { before after } {
  set names {}
  dict for {name state} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $state } {
      lappend names $name
    }
  }
  dict for {name state} $before {
    if { ![dict exists $after $name] } {
      lappend names $name
    }
  }
  return $names
}

# Parasitics of the routed wires
# Extraction rewrites every wire in its own order and leaves its resistors and capacitors in
# the database, so the routed database is extracted in a session of its own, and this one
# reads the result.
define_process_corner -ext_model_index 0 X
if { [env_var_equals ECO_STEP extract] } {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  exit
}

# Passes the input on as the output, with its extraction and constraints
proc pass_unchanged { input output spef } {
  copy_dated $spef $::env(OBJECTS_DIR)/$output.spef
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
  copy_dated $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  exit
}

# Timing before
file delete $report
read_extracted $spef
report_tns -max
report_tns -min
set before [report_corners $report before]
set setup_before [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { sta::worst_slack -scene $corner -max }]]
if { !$hold_only && $input ne "5_route" && $setup_before >= 0 } {
  report_line $report "setup met at every corner: the round passes its database unchanged, and the hold stage takes the rest"
  pass_unchanged $input $output $spef
}

# Slew and capacitance repair on the global route
# The incremental global route starts from the guides on the database, which it loads when
# first asked for an estimate; it refuses to once nets without guides exist (EST-0005 in run
# a10's first try), so the estimate is taken before any edit. The extracted values then replace
# it on every net, and a net that the repair changes is estimated again from its new global
# route. A placement estimate, used for this repair in run a10, knows nothing of detours: in
# the routed database nets that cross the macro row ran four to six times their pins' box (a
# two-pin net of the scan_en tree, 38 um apart, had 240 um of guides), so that run added none
# of the repeaters that a09's repair, from the global route, had put on them, and 27 data pins
# ended over the slew limit at sign-off.
# A net whose global route misses one of its pins (EST-0026) stops repair_design with RSZ-0074
# (run a10; sixteen nets of its first round's result), so such nets are set dont_touch for the
# repair and listed in the report. A few nets whose route reaches every pin but falls apart
# stop it too without that warning: each is set dont_touch in turn and repair_design runs
# again, up to ECO_SKIP_NET_LIMIT nets in all. (Setup repair on the global route's estimate
# crashed (signal 11) after such restarts on a10's first-round result; it runs on the
# placement's there, below.)
remove_fillers
set cells_before [cell_states $block]
global_route -start_incremental
utl::teeStringBegin
estimate_parasitics -global_routing
set estimate_log [utl::teeStringEnd]
read_extracted $spef
proc skip_net { report net_name why } {
  set_dont_touch [get_nets $net_name]
  lappend ::eco_skipped $net_name
  set file [open $report a]
  puts $file "repair skips net $net_name, whose global route misses a pin ($why)"
  close $file
  if { [llength $::eco_skipped] > $::env(ECO_SKIP_NET_LIMIT) } {
    utl::error FLW 965 "More than $::env(ECO_SKIP_NET_LIMIT) nets without a complete global route"
  }
}
set ::eco_skipped {}
foreach {match net_name} [regexp -all -line -inline \
    {EST-0026\] Missing route to pin \S+ in net (\S+)\.$} $estimate_log] {
  if { [lsearch -exact $::eco_skipped $net_name] < 0 } {
    skip_net $report $net_name EST-0026
  }
}
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
while { 1 } {
  utl::teeStringBegin
  set failed [catch { repair_design_helper } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![regexp {RSZ-0074\] [^\n]* and net '([^']+)'} $log -> net_name] || \
       [lsearch -exact $::eco_skipped $net_name] >= 0 } {
    error $message
  }
  skip_net $report $net_name RSZ-0074
}
# The timing repair leaves dont_touch nets alone only in part: a pin swap on one stopped it
# with ODB-0372 (a trial on a10's first-round result).
foreach net_name $::eco_skipped {
  unset_dont_touch [get_nets $net_name]
}
set design_changed [changed_cells $cells_before [cell_states $block]]
set design_nets [dict create]
foreach name $design_changed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set design_nets [$net getName] 1
    }
  }
}

# Clock edits, decided on the extracted wires (flow/scripts/eco_clock.tcl). Done after the
# slew repair, since the global-route estimate in a session that has edited clock nets stops
# repair with EST-0104 (a trial of this script on a09's routed database).
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_nets [eco_clock::run $report [expr { !$hold_only }]]

# A database without violations, slew repair or clock edits passes unchanged. The hold margin
# is a target for repair, not a reason on its own to reroute a clean block.
if { $before >= 0 && [llength $clock_nets] == 0 && [llength $design_changed] == 0 } {
  utl::info FLW 960 "No setup or hold violation, the routed database passes unchanged"
  pass_unchanged $input $output $spef
}

# Setup and hold repair
# On the routed database without clock edits, the global route's estimate serves on. After
# clock edits, and on the result of an earlier round, it does not: the edits stop repair with
# EST-0104, and the guides that a round writes leave nets short of a pin (RSZ-0074 in a10's
# second round). There the estimate is the placement's, and the extracted values replace it
# on every net that neither the clock edits nor the slew repair changed. The placement
# estimate in turn stopped repair on the gcd example of the ECO's guard test (RSZ-0074), so it
# serves only where the global route's cannot.
if { [llength $clock_nets] || $input ne "5_route" } {
  set listing $::env(OBJECTS_DIR)/6_eco${tag}_changed_nets.txt
  set file [open $listing w]
  puts $file [join [concat $clock_nets [dict keys $design_nets]] "\n"]
  close $file
  set repair_spef $::env(OBJECTS_DIR)/6_eco${tag}_kept.spef
  puts [exec python3 [file join [file dirname [info script]] spef_without.py] $spef $repair_spef $listing]
  estimate_parasitics -placement
  read_extracted $repair_spef
}
# The hold stage repairs setup misses only, with no margin: it follows the rounds' repair
if { $hold_only } {
  set ::env(SETUP_SLACK_MARGIN) 0
}
repair_timing_helper -setup
repair_timing_helper -hold
set changed [changed_cells $cells_before [cell_states $block]]
utl::info FLW 961 "[llength $changed] cells added, removed, resized or reconnected"

# Placement of new and resized cells only. A cell that was only reconnected stays where it is
# if it lies on a clock net that keeps its routed wire, as the leaf buffers behind new delay
# buffers do (resized registers must be free to move: locked, they overlapped, DPL-0005 in run
# a10's third try).
set locked {}
set moving [dict create]
foreach name $changed {
  dict set moving $name 1
}
set edited [dict create]
foreach name $clock_nets {
  dict set edited $name 1
}
proc on_kept_clock { inst edited } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK" && \
         ![dict exists $edited [$net getName]] } {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set fixed [expr { ![dict exists $moving $name] || \
    ([dict exists $cells_before $name] && \
     [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && \
     [on_kept_clock $inst $edited]) }]
  if { [$inst getPlacementStatus] eq "PLACED" && $fixed } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Changes
set cells_after [cell_states $block]
set changed [changed_cells $cells_before $cells_after]
set nets [dict create]
set added 0
set added_masters [dict create]
set removed 0
set resized 0
foreach name $changed {
  set old [expr { [dict exists $cells_before $name] ? [dict get $cells_before $name] : "" }]
  set new [expr { [dict exists $cells_after $name] ? [dict get $cells_after $name] : "" }]
  if { $old eq "" } {
    incr added
    dict incr added_masters [lindex $new 0]
  } elseif { $new eq "" } {
    incr removed
  } elseif { [lindex $old 0] ne [lindex $new 0] } {
    incr resized
  }
  foreach state [list $old $new] {
    foreach {pin net_name} [lindex $state 3] {
      dict set nets $net_name 1
    }
  }
}
set summary "$added cells added, $removed removed, $resized resized, [dict size $nets] nets changed"
utl::info FLW 962 $summary
set file [open $report a]
puts $file $summary
dict for {master count} $added_masters {
  puts $file "  added $count $master"
}
close $file

# Nets to route again
# The detailed router keeps the wires of nets that the round did not touch. It chooses each
# cell's pin access together with the cells that abut it in its row, so a new or moved cell can
# take a neighbour's access point away from a kept wire, which stops the router with DRT-1231
# (seen in an earlier trial that unrouted only the changed nets, on untouched scan pins). The
# nets of every cell in a run of abutting cells (gaps up to ECO_REROUTE_GAP um) that holds a
# changed cell are therefore routed again too, and the route session (eco_route.tcl) adds any
# net that the router still names. Repair changes no clock net, so a clock net keeps its wire
# unless the clock edits changed it: rerouted in run a08, the tree's branches came out
# differently, and with them the skew on the worst setup paths.
proc abutting_runs { block changed before gap } {
  set gap [expr { round($gap * [$block getDbUnitsPerMicron]) }]
  set marked [dict create]
  foreach name $changed {
    dict set marked $name 1
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach name $changed {
    if { [$block findInst $name] ne "NULL" } {
      continue
    }
    lassign [dict get $before $name] master orient location
    lassign $location x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict lappend rows $y [list $x [expr { $x + $width }] $name]
  }
  set names {}
  dict for {y cells} $rows {
    set run {}
    set hit 0
    set right ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left cell_right name
      if { $right ne "" && $left > $right + $gap } {
        if { $hit } {
          lappend names {*}$run
        }
        set run {}
        set hit 0
        set right ""
      }
      lappend run $name
      if { [dict exists $marked $name] } {
        set hit 1
      }
      set right [expr { $right eq "" ? $cell_right : max($right, $cell_right) }]
    }
    if { $hit } {
      lappend names {*}$run
    }
  }
  return $names
}

set changed_nets [dict size $nets]
set beside 0
foreach name [abutting_runs $block $changed $cells_before $::env(ECO_REROUTE_GAP)] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
      dict set nets [$net getName] 1
      incr beside
    }
  }
}
foreach name $clock_nets {
  dict set nets $name 1
}

# The patch's global route may leave a little overflow where the new and resized cells went
# (run a09: 597 cells added and 1,084 resized stopped it with GRT-0116). The detailed router then
# clears it or leaves violations, which the route session's guard counts, so overflow alone does
# not stop.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$tag.rpt
set destroyed [destroy_wires $block [dict keys $nets] 1 $edited]
set kept 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    incr kept
  } else {
    incr unrouted
  }
}
report_line $report "reroute: $unrouted nets of two or more pins to route, $destroyed of them unrouted here from $changed_nets nets of changed cells, $beside more of cells that abut one and [llength $clock_nets] clock nets that the clock edits changed (other clock nets keep their wires), the rest left without a wire by repair or the global route; $kept nets keep their wires"

# The route runs in a session of its own on the saved patch, so that a restart with more nets
# unrouted begins from the same database.
set file [open $::env(OBJECTS_DIR)/6_eco${tag}_edited_clocks.txt w]
puts $file [join $clock_nets "\n"]
close $file
write_db $::env(RESULTS_DIR)/${output}_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${output}_patch.sdc
