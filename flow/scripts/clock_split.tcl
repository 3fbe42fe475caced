# Long clock nets split under buffers near their loads

# The tree builder left some nets between tree levels spanning over 120 um with a dozen loads.
# Routed, such a net reached its far loads some 250 ps after its near ones, at every corner,
# and that spread inside one branch gave hold misses of 300 ps that branch balancing can't
# reach. Each clock net whose pins span more than `span` um (half-perimeter) has its loads
# split into groups of at most `group_span` um, and every group is driven by a buffer of its
# own at the group's centre, so that each load sees one more buffer and a short wire.
# A net whose loads lie close together but far from their driver (the tree builder left leaf
# buffers up to 55 um from their registers, whose clock pins then saw 255 ps of slew at the
# typical corner) gets such a buffer too, once the driver is more than `group_span` um from
# the group's centre. A macro's clock pin counts at its pin shape, not at the macro's centre.
# Nets inside the tree, whose loads are all tree buffers, are left as built: the tree builder
# times their wires itself, and a buffer put ahead of one far branch made that whole branch a
# stage late. On the big gated branch of run a08 such splits left the leaves on its far side
# 120 to 140 ps after the clock's mean (global-route estimate), which no branch balancing sees,
# and one of them was the port register that missed the port-skew limit.
# Parasitics must come from a global route, which is updated incrementally.

namespace eval clock_split {
  variable span 50.0
  variable group_span 25.0
  variable buffer_cell BUFx12_ASAP7_75t_L
  variable serial 0
  variable split 0
  variable inserted 0
}

# Location of a load pin, in database units: its instance's centre
proc clock_split::location { iterm } {
  set box [[$iterm getInst] getBBox]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Half-perimeter of a list of {iterm x y}, in database units
proc clock_split::hpwl { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Groups of loads, bisected at the median of the longer side until each is small enough
proc clock_split::groups { loads limit } {
  if { [llength $loads] < 2 || [hpwl $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [groups [lrange $sorted $half end] $limit]]
}

# Clock nets driven by a cell (not a port), with loads that span more than the limit
proc clock_split::long_nets { limit } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [concat [list $iterm] [location $iterm]]
        if { [[$iterm getMTerm] getName] ne "A" } {
          set leaf 1
        }
      }
    }
    if { [llength $loads] < 2 || !$leaf } {
      continue
    }
    set all [concat $loads [list [concat [list $driver] [location $driver]]]]
    if { [hpwl $all] > $limit } {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

proc clock_split::split_all { } {
  variable span
  variable group_span
  variable buffer_cell
  variable serial
  variable split
  variable inserted
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set nets [long_nets [expr { round($span * $dbu) }]]
  global_route -start_incremental
  foreach entry $nets {
    lassign $entry net driver loads
    set limit [expr { round($group_span * $dbu) }]
    set parts [groups $loads $limit]
    if { [llength $parts] < 2 } {
      # one compact group: split only when its driver is far from it
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      lassign [location $driver] dx dy
      set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
      set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
      if { abs($cx - $dx) + abs($cy - $dy) <= $limit } {
        continue
      }
    }
    utl::info FLW 945 [format "Clock net %s: %d loads over %.1f um split into %d groups" \
      [$net getName] [llength $loads] [expr { [hpwl $loads] / double($dbu) }] [llength $parts]]
    foreach part $parts {
      set xs [lmap load $part { lindex $load 1 }]
      set ys [lmap load $part { lindex $load 2 }]
      set x [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }]
      set y [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) }]
      set buffer [odb::dbInst_create $block $master clock_split_$serial]
      set group_net [odb::dbNet_create $block clock_split_net_$serial]
      $group_net setSigType CLOCK
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach load $part {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr serial
      incr inserted
    }
    incr split
  }
  detailed_placement
  global_route -end_incremental
  utl::info FLW 946 "$split long clock nets split, $inserted buffers inserted"
}

# Tree buffers moved to their loads
# The logic lies in the channels between the macro columns, and the tree builder's branch
# points fall over the macros, so legalization left some tree buffers in the channel on the
# wrong side: in run a08 a buffer in one channel drove 16 leaf buffers in the next one, over
# some 40 um of wire across a macro, and those leaves came out 120 to 180 ps after the clock's
# mean (global-route estimate). Each tree buffer whose loads' centre lies more than
# `move_distance` um away is moved onto the load nearest to that centre, where legalization
# finds it a site. The long wire then carries one input pin instead of many, and moving the
# children first lets their parents follow in the next pass.
# That rule also moved branch points of the tree builder's H-trees, which lie between their
# children, onto one of them: on run a17's placement it put the root of the largest gated
# branch (4,672 registers) 90 um from its gate, which made that branch 73 ps later, and every
# other branch was then padded to it. With CLOCK_MOVE_RULE = box_edge a tree buffer moves only
# when it lies more than `move_distance` um outside the bounding box of its loads, and then only
# to the nearest point of that box, so a branch point between its loads stays where it is.
# nearest_load, the default, is the rule above.
namespace eval clock_split {
  variable move_distance 20.0
  variable move_passes 4
  variable buffer_pattern BUFx12*
  variable move_rule [expr { [info exists ::env(CLOCK_MOVE_RULE)] ? $::env(CLOCK_MOVE_RULE) : "nearest_load" }]
}

proc clock_split::move_to_loads { } {
  variable move_rule
  variable move_distance
  variable move_passes
  variable buffer_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $move_distance * $dbu }]
  set total 0
  for { set pass 1 } { $pass <= $move_passes } { incr pass } {
    set moved 0
    foreach inst [$block getInsts] {
      if { ![string match $buffer_pattern [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set net [$output getNet]
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [concat [list $iterm] [location $iterm]]
        }
      }
      if { [llength $loads] == 0 } {
        continue
      }
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
      set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
      lassign [location $output] bx by
      if { $move_rule eq "box_edge" } {
        # the nearest point of the loads' bounding box
        set x [expr { min(max($bx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs]) }]
        set y [expr { min(max($by, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys]) }]
        if { abs($x - $bx) + abs($y - $by) <= $limit } {
          continue
        }
        set master [$inst getMaster]
        set place [list [expr { round($x - [$master getWidth] / 2.0) }] \
          [expr { round($y - [$master getHeight] / 2.0) }]]
        if { $place ne [$inst getLocation] } {
          $inst setLocation {*}$place
          incr moved
        }
        continue
      }
      if { $move_rule ne "nearest_load" } {
        utl::error FLW 946 "CLOCK_MOVE_RULE is nearest_load or box_edge, not $move_rule"
      }
      if { abs($cx - $bx) + abs($cy - $by) <= $limit } {
        continue
      }
      # the load nearest to the centre, other than a macro, gives the new place
      set best ""
      set best_gap 1e18
      foreach load $loads {
        lassign $load iterm x y
        if { [[[$iterm getInst] getMaster] isBlock] } {
          continue
        }
        set gap [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $gap < $best_gap } {
          set best [list $x $y]
          set best_gap $gap
        }
      }
      if { $best eq "" } {
        continue
      }
      lassign $best x y
      set master [$inst getMaster]
      set place [list [expr { round($x - [$master getWidth] / 2.0) }] \
        [expr { round($y - [$master getHeight] / 2.0) }]]
      if { $place ne [$inst getLocation] } {
        $inst setLocation {*}$place
        incr moved
      }
    }
    utl::info FLW 943 "Tree buffers, pass $pass: $moved moved to their loads"
    incr total $moved
    if { $moved == 0 } {
      break
    }
  }
  detailed_placement
  utl::info FLW 944 "$total moves of tree buffers to their loads"
}
