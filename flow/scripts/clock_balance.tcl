# Gated clock branches balanced against their clock's largest branch

# The tree builder puts clock gates on a tree of their own and balances it against the
# registers only coarsely, so whole branches behind gates came out 60 ps early or 120 ps late.
# We compare each gate's mean slow-corner arrival at its clock pins with the mean of the largest
# branch. An early branch gets delay buffers ahead of its gate, and a late one has its gate fed
# from a net further up the tree. Each round is timed again, until every branch is within the
# tolerance. Parasitics must be current, from placement or from a global route; the global
# route is updated incrementally with each round.

namespace eval clock_balance {
  variable tolerance 10.0
  variable rounds 10
  # slow-corner delay of one delay buffer with a gate's clock pin as its load, ps
  variable step 20.0
  variable delay_cell BUFx2_ASAP7_75t_L
  variable moved 0
  variable inserted 0
  variable serial 0
  # estimate_parasitics source: -placement, or -global_routing once the design is globally routed
  variable parasitics -placement
}

# Slow-corner arrival of the rising clock at a pin, in ps
proc clock_balance::arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return $value
}

# The clock gate that governs a clock pin's net, found through buffers and inverters, or NULL
proc clock_balance::governing_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# The timing graph's pin for a database pin
proc clock_balance::sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_balance::median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# One round: measure every branch and correct those outside the tolerance.
# Returns the number of branches that were corrected.
proc clock_balance::round { clock_name {edit 1} } {
  variable tolerance
  variable delay_cell
  variable step
  variable moved
  variable inserted
  variable serial
  set block [ord::get_db_block]

  set all {}
  array set members {}
  array set gates {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set value [arrival $pin]
    if { $value eq "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set gate [governing_gate $iterm]
    set key free
    if { $gate ne "NULL" } {
      set key [$gate getName]
      set gates($key) $gate
      # Macros count in their branch but not in the clock's median
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend members($key) $value
        continue
      }
    }
    lappend all $value
    lappend members($key) $value
  }
  if { [llength $all] == 0 } {
    utl::error FLW 950 "Clock $clock_name has no timed register clock pins"
  }
  # The reference is the branch with the most registers, which is never edited: correcting
  # it would move the target of every other branch
  set reference free
  foreach key [array names members] {
    if { [llength $members($key)] > [llength $members($reference)] } {
      set reference $key
    }
  }
  set sum 0.0
  foreach value $members($reference) {
    set sum [expr { $sum + $value }]
  }
  set target [expr { $sum / [llength $members($reference)] }]
  utl::info FLW 951 [format "Clock %s: reference branch %s, %d registers at %.1f ps (median of all %.1f ps)" \
    $clock_name $reference [llength $members($reference)] $target [median $all]]
  unset -nocomplain gates($reference)

  # Decide every correction on this round's timing, then edit
  set edits {}
  foreach key [lsort [array names gates]] {
    set gate $gates($key)
    set values $members($key)
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    set mean [expr { $sum / [llength $values] }]
    set error [expr { $mean - $target }]
    if { abs($error) <= $tolerance } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [arrival [sta_pin $clock_pin]]
    if { $gate_arrival eq "" } {
      continue
    }
    if { $error < 0 } {
      # Early branch: a chain of delay buffers ahead of the gate
      set count [expr { max(1, round(-$error / $step)) }]
      lappend edits [list insert $gate $clock_pin $count]
    } else {
      # Late branch: feed the gate from the ancestor net whose arrival is nearest to the
      # gate's arrival less the error, at least one level up and never more than the
      # tolerance earlier than that
      set wanted [expr { $gate_arrival - $error }]
      set net [$clock_pin getNet]
      set best NULL
      set best_gap 1e9
      for { set depth 0 } { $depth < 40 } { incr depth } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          break
        }
        set input [[$driver getInst] findITerm A]
        if { $input eq "NULL" || [$input getNet] eq "NULL" } {
          break
        }
        set net [$input getNet]
        set upper [$net getFirstOutput]
        if { $upper eq "NULL" } {
          break
        }
        set upper_arrival [arrival [sta_pin $upper]]
        if { $upper_arrival eq "" } {
          break
        }
        set gap [expr { abs($upper_arrival - $wanted) }]
        if { $gap < $best_gap && ($best eq "NULL" || $upper_arrival >= $wanted - $tolerance) } {
          set best $net
          set best_gap $gap
        }
        if { $upper_arrival < $wanted } {
          break
        }
      }
      if { $best eq "NULL" } {
        continue
      }
      lappend edits [list move $gate $clock_pin $best]
    }
    utl::info FLW 952 [format "  %s: %d pins, mean %.1f ps, %+.1f ps from the median" \
      $key [llength $values] $mean $error]
  }

  if { !$edit } {
    return [llength $edits]
  }

  # Buffers first, then the moves
  variable parasitics
  if { $parasitics eq "-global_routing" } {
    global_route -start_incremental
  }
  set delay_master [[ord::get_db] findMaster $delay_cell]
  foreach change [concat [lsearch -all -inline -index 0 $edits insert] \
                       [lsearch -all -inline -index 0 $edits move]] {
    lassign $change kind gate clock_pin detail
    if { $kind eq "insert" } {
      # Built in the database: the resizer's insert_buffer crashes in legalization once the
      # global route is incremental
      lassign [$gate getLocation] x y
      for { set k 0 } { $k < $detail } { incr k } {
        set buffer [odb::dbInst_create $block $delay_master clock_balance_$serial]
        set net [odb::dbNet_create $block clock_balance_net_$serial]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        incr inserted
        incr serial
      }
    } else {
      set best $detail
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  if { $parasitics eq "-global_routing" } {
    detailed_placement
    global_route -end_incremental
  }
  set corrected [llength $edits]
  return $corrected
}

proc clock_balance::balance { clock_name } {
  variable rounds
  variable parasitics
  variable moved
  variable inserted
  set moved 0
  set inserted 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set corrected [round $clock_name]
    utl::info FLW 953 "Clock $clock_name, round $round: $corrected branches corrected"
    if { $corrected == 0 } {
      break
    }
    estimate_parasitics $parasitics
  }
  utl::info FLW 954 "Clock $clock_name: $inserted delay buffers inserted, $moved gates moved up the tree"
}

# Branch figures alone, with no edit
proc clock_balance::report { clock_name } {
  set outside [round $clock_name 0]
  utl::info FLW 955 "Clock $clock_name: $outside branches outside the tolerance"
}
