# Clock leaves of a database after its tree: how far each register's clock arrival lies from
# its clock's mean, on a global route of its own
#
# A leaf is the set of registers on one clock net and the cell that drives them; macros are
# left out, as in branch balancing. For each clock the script prints, at the slow corner:
#   LEAVES clock count mean earliest-leaf latest-pin   (ps; leaf means and pins against the mean)
#   HIST clock bin count                              pins per 10 ps bin of arrival - mean
#   LEAF error worst count driver x,y <- its drivers up the tree (name, cell, x, y, @arrival, fanout)
#     for the `CLOCK_LEAVES_LIST` latest and earliest leaves
#   SLEW slew pin net loads driver                    the clock pins with the most slew
# Run by `make clock-leaves CLOCK_ODB=...` (flow/scripts/clock_leaves.tcl on 4_1_cts.odb by default).

source $::env(SCRIPTS_DIR)/load.tcl
# the database and its constraints are read from their own folder, which may be another build's
set ::env(RESULTS_DIR) [file dirname $::env(CLOCK_ODB)]
if { [file dirname $::env(CLOCK_SDC)] ne $::env(RESULTS_DIR) } {
  utl::error FLW 982 "CLOCK_SDC must lie beside CLOCK_ODB"
}
load_design [file tail $::env(CLOCK_ODB)] [file tail $::env(CLOCK_SDC)]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. nantucket route.tcl]
global_route
estimate_parasitics -global_routing
set list_count [expr { [env_var_exists_and_non_empty CLOCK_LEAVES_LIST] ? $::env(CLOCK_LEAVES_LIST) : 10 }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

proc db_arrival { iterm } {
  return [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

set checked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set leaves [dict create]
  set all {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set value [arrival $pin]
    if { $value eq "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lappend all $value
    dict lappend leaves [[$driver getInst] getName] $value
  }
  if { [llength $all] == 0 } {
    utl::error FLW 980 "Clock $name has no timed register clock pins"
  }
  incr checked
  set target [mean $all]
  set rows {}
  set early 0.0
  dict for {leaf values} $leaves {
    set error [expr { [mean $values] - $target }]
    set early [expr { min($early, $error) }]
    lappend rows [list $error $leaf [llength $values] [expr { [tcl::mathfunc::max {*}$values] - $target }]]
  }
  set late [expr { [tcl::mathfunc::max {*}$all] - $target }]
  puts [format "LEAVES %s %d %.1f %+.1f %+.1f" $name [dict size $leaves] $target $early $late]
  set hist [dict create]
  foreach value $all {
    dict incr hist [expr { int(floor(($value - $target) / 10.0)) * 10 }]
  }
  foreach bin [lsort -integer [dict keys $hist]] {
    puts "HIST $name $bin [dict get $hist $bin]"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set shown [lrange $rows 0 [expr { $list_count - 1 }]]
  if { [llength $rows] > $list_count } {
    set shown [concat $shown [lrange $rows end-[expr { $list_count - 1 }] end]]
  }
  foreach row $shown {
    lassign $row error leaf count worst
    set inst [$block findInst $leaf]
    set chain {}
    set input [$inst findITerm A]
    set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    for { set depth 0 } { $depth < 6 && $net ne "NULL" } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set upper [$driver getInst]
      lassign [$upper getLocation] x y
      set upper_arrival [db_arrival $driver]
      lappend chain [format "%s(%s,%.0f,%.0f,@%s,fo%d)" [$upper getName] [[$upper getMaster] getName] \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [expr { $upper_arrival eq "" ? "-" : round($upper_arrival) }] [expr { [llength [$net getITerms]] - 1 }]]
      set next [$upper findITerm A]
      if { $next eq "NULL" } {
        set next [$upper findITerm CLK]
      }
      if { $next eq "NULL" } {
        break
      }
      set net [$next getNet]
    }
    lassign [$inst getLocation] x y
    puts [format "LEAF %+7.1f %+7.1f %3d %s(%s,%.0f,%.0f) <- %s" $error $worst $count $leaf \
      [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [join $chain " <- "]]
  }
}

set rows {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if { $slew ne "" } {
    lappend rows [list $slew $pin]
  }
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr { $list_count - 1 }]] {
  lassign $row slew pin
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  puts [format "SLEW %.1f %s %s %d %s" $slew [get_full_name $pin] [$net getName] \
    [expr { [llength [$net getITerms]] - 1 }] [$driver getName]]
}
report_worst_slack -max
report_worst_slack -min
utl::info FLW 981 "Clock leaves reported for $checked clocks"
