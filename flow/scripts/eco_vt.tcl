# Threshold-voltage swap after the routed ECO: the last few setup misses, without a new route
#
# Each new detailed route of the routed ECO moves the repaired setup slack by some ps: in run
# b07, revision B's fourth round repaired control.record.append_line[1] to queue[7] from -4.98
# to +30.1 ps on its estimate with three pin swaps, and the new route left it at -4.91 ps. A
# swap of a cell for its SLVT twin keeps the footprint, the pins and every wire, so it needs no
# route and the extracted parasitics still hold (the pin capacitances change a little). This
# stage reads the hold stage's result with its extraction, and while an endpoint at the slow
# corner has less than ECO_VT_SETUP_MARGIN ps of setup slack, swaps the data cell of its worst
# path with the largest delay that has an SLVT twin (not a register, not a clock-tree cell),
# one at a time, and keeps a swap only if the worst hold slack at the fast corner stays at or
# above the smaller of ECO_VT_HOLD_FLOOR ps and its value before the stage. It stops after
# ECO_VT_MAX_SWAPS swaps, and writes ECO_VT_OUTPUT (6_1_fill), which the final report reads.
# With nothing to swap, the database passes unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set input $::env(ECO_VT_INPUT)
set output $::env(ECO_VT_OUTPUT)
load_fresh $input $::env(OBJECTS_DIR)/$input.spef
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/6_eco_vt.rpt
file delete $report

set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
set max_swaps $::env(ECO_VT_MAX_SWAPS)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) 1]
report_corners $report before
set hold_before [sta::worst_slack -scene $fast -min]
set hold_limit [expr { min($hold_floor, $hold_before) }]

# The SLVT twin of a cell in another flavour, or "" if it has none that may be used
proc slvt_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
    return ""
  }
  set twin ${stem}SL
  set cell [get_lib_cells -quiet */$twin]
  if { $cell eq "" || [get_property [lindex $cell 0] dont_use] } {
    return ""
  }
  return $twin
}

proc is_register_or_clock { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {DFF|SDF|ICG|DHL|DLL} $master] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set swaps 0
set kept {}
set tried [dict create]
while { $swaps < $max_swaps } {
  set worst [sta::worst_slack -scene $slow -max]
  if { $worst >= $margin } {
    break
  }
  set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    break
  }
  set path_end [lindex $ends 0]
  # the data cells of the worst path, by their delay: the latest arrival at the output less
  # that at the path's pin before it
  set timed {}
  foreach pin [[$path_end path] pins] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { $fall ne "" && $fall ne "INF" && $fall ne "-INF" && ($arrival eq "" || $fall > $arrival) } {
      set arrival $fall
    }
    lappend timed [list $pin $arrival]
  }
  # the path's pins come from its end to its start
  if { [lindex $timed 0 1] > [lindex $timed end 1] } {
    set timed [lreverse $timed]
  }
  set candidates {}
  set last_arrival ""
  foreach entry $timed {
    lassign $entry pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [$iterm isOutputSignal] && $last_arrival ne "" } {
      set inst [$iterm getInst]
      set name [$inst getName]
      if { ![is_register_or_clock $inst] && ![dict exists $tried $name] } {
        set twin [slvt_twin [[$inst getMaster] getName]]
        if { $twin ne "" } {
          lappend candidates [list [expr { $arrival - $last_arrival }] $name $twin]
        }
      }
    }
    set last_arrival $arrival
  }
  if { [llength $candidates] == 0 } {
    report_line $report [format "worst setup %.2f ps: no cell left to swap on its path" $worst]
    break
  }
  lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] delay name twin
  dict set tried $name 1
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  replace_cell $name $twin
  set hold [sta::worst_slack -scene $fast -min]
  set after [sta::worst_slack -scene $slow -max]
  if { $hold < $hold_limit } {
    replace_cell $name $old
    report_line $report [format "  %s %s -> %s: hold %.2f ps at %s below %.2f, undone" \
      $name $old $twin $hold $fast $hold_limit]
    continue
  }
  incr swaps
  lappend kept $name
  report_line $report [format "  %s %s -> %s: worst setup %.2f -> %.2f ps, hold %.2f ps" \
    $name $old $twin $worst $after $hold]
}
set worst_end [report_corners $report after]
report_line $report "$swaps cells swapped to SLVT"

# No change: the database passes unchanged. The SDC is written from this session, whose
# constraints were sourced on the routed trees.
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
copy_dated $::env(OBJECTS_DIR)/$input.spef $::env(OBJECTS_DIR)/$output.spef
if { $swaps == 0 } {
  copy_dated $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  exit
}
write_db $::env(RESULTS_DIR)/$output.odb
