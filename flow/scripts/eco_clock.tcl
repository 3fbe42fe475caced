# Clock edits of the routed ECO, made on the extracted wires before the data repair
#
# Two faults of the routed tree are corrected here, and one kind of setup miss is moved, each
# by buffers that are built in the database and placed with the repair's new cells:
# - Port registers. Sign-off holds every register on a port path within 5% of the period of
#   its clock's mean latency, at every corner (latency midway between early and late, as
#   /opt/signoff/sdc.tcl measures it for the port budgets). A leaf whose port registers come
#   early by more than `ECO_PORT_SKEW_TOLERANCE` ps at the slow corner gets a chain of delay
#   buffers ahead of its driver. Run a09 left the east output register 69 ps early. A port
#   register that comes late by more than the tolerance is taken off its leaf and fed from the
#   nearest net up its branch of the tree (through buffers only, so never above its clock
#   gate) from which it can be brought within the tolerance of the mean, with a chain of delay
#   buffers at the register where the net's own arrival is too early. Run a18's last round
#   left three port registers 51 to 55 ps late (the last flop of a scan chain behind the
#   balancing delay of a gated branch among them), over sign-off's 50 ps.
# - Clock slew. A clock net whose sinks see more than `ECO_CLOCK_SLEW_LIMIT` ps less
#   `ECO_SLEW_MARGIN` percent gets a repeater, the tree's buffer, that takes over those
#   sinks. Where a macro lies between the driver and the sinks, the router goes round the
#   macro row, so the repeater stands just above the row, halfway across; otherwise it stands
#   halfway. Run a09 had three tree nets that crossed a macro pair and went round it, with
#   up to 508 ps at their far sinks.
# - Register clock pin slew. Sign-off bounds the slew at every clock pin (60 ps at the typical
#   corner), far below the cells' limit above. Where `ECO_CLOCK_SINK_SLEW_LIMIT` is set, the
#   clock pins of registers whose slew at the slow corner exceeds it, less `ECO_SLEW_MARGIN`
#   percent, get a repeater, the tree's buffer, at their centre, which takes them over. The
#   slow corner's slew was at least the typical one's at every register clock pin of run b01
#   (1.02 to 1.70 times), so the bound holds at the typical corner. Macro clock pins are left
#   out: at the slow corner they read about 1.55 times their typical slew (b01: 65.0 against
#   41.9 ps), and no repeater is put ahead of a macro. Run b01's tree left one leaf with four
#   registers across a macro from its driver; its wire went round the macro, and those pins saw
#   131 ps at every corner, wire-bound, which the cells' bound did not catch. Clock gates are
#   left out as well: sign-off's clock pin check does not list their clock pins, and in run
#   b06 a repeater ahead of the gate of 4,672 registers (106 ps at its clock pin) made that
#   branch earlier and the clock's mean latency 12 ps earlier, which left an ungated port
#   register 54.4 ps after the mean, over sign-off's port skew limit of 50 ps.
# - Registers short of setup as captures. Where the registers of one leaf capture paths with
#   less than `ECO_USEFUL_SKEW_MARGIN` of setup slack, and every path that they launch has
#   slack to spare, a chain of delay buffers ahead of the leaf's driver brings the worst
#   capture to the margin (useful skew). The chain is cut short where the leaf's data inputs
#   would keep less than `ECO_HOLD_SLACK_MARGIN` of hold slack at the fast corner; scan inputs
#   are left to the hold repair, since their shift paths have a period to spare. Run a11's
#   first round left 36 of the record queue's registers up to 25.3 ps short on paths from
#   flow.stall_q, a port register that its leaf's delay had put 65 ps late, while the queue's
#   own paths had 220 ps to spare. Edits by leaf, not by clock gate, shift the clock's mean
#   latency, which the port budgets refer to, the least. Run a12's second round delayed only
#   the 13 leaves with misses; after its new detailed route, which took 30 ps off the worst
#   repaired path, seven leaves that it had left alone ended with misses of up to 15.2 ps.
# Every net that an edit touches is listed in eco_clock::changed_nets: its extracted
# parasitics no longer hold, and its routed wire goes.

# The latency measure of the port budgets; the routed database's written SDC does not source it
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

namespace eval eco_clock {
  variable delay_cell BUFx2_ASAP7_75t_L
  # delay of one delay buffer driving the next, ps: slow corner (21.8 in run a12's routed
  # chains), and fast corner, rounded up from 11.0 since it bounds hold
  variable step 20.0
  variable fast_step 12.0
  variable serial 0
  variable changed_nets {}
  variable inserted 0
  variable repeaters 0
  variable moved 0
}

# A serial number that names no instance or net yet: an earlier round's edits keep theirs
proc eco_clock::free_serial { block prefix } {
  variable serial
  while { [$block findInst ${prefix}_$serial] ne "NULL" || \
          [$block findNet ${prefix}_net_$serial] ne "NULL" } {
    incr serial
  }
  return $serial
}

proc eco_clock::note { report line } {
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

proc eco_clock::is_sequential { inst } {
  return [regexp {DFF|SDF|ICG|DHL|DLL} [[$inst getMaster] getName]]
}

# Registers that a port reaches through logic alone, or that reach a port so
proc eco_clock::port_registers { block skip } {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped 0
    foreach pattern $skip {
      if { [string match $pattern $name] } {
        set skipped 1
      }
    }
    set net [$bterm getNet]
    if { $skipped || $net eq "NULL" } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set front [list $net]
    set seen [dict create]
    while { [llength $front] } {
      set next {}
      foreach net $front {
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        if { $input } {
          foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
              continue
            }
            set inst [$iterm getInst]
            if { [[$inst getMaster] isBlock] } {
              continue
            }
            if { [is_sequential $inst] } {
              if { [[$iterm getMTerm] getName] ne "CLK" } {
                dict set found [$inst getName] 1
              }
              continue
            }
            foreach out [$inst getITerms] {
              if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                lappend next [$out getNet]
              }
            }
          }
        } else {
          set driver [$net getFirstOutput]
          if { $driver eq "NULL" } {
            continue
          }
          set inst [$driver getInst]
          if { [[$inst getMaster] isBlock] } {
            continue
          }
          if { [is_sequential $inst] } {
            dict set found [$inst getName] 1
            continue
          }
          foreach in [$inst getITerms] {
            if { [$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial] } {
              lappend next [$in getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

# A chain of delay buffers ahead of a cell's input
proc eco_clock::insert_delay { block inst count { pin A } } {
  variable delay_cell
  variable serial
  variable changed_nets
  variable inserted
  set master [[ord::get_db] findMaster $delay_cell]
  set input [$inst findITerm $pin]
  lassign [$inst getLocation] x y
  lappend changed_nets [[$input getNet] getName]
  for { set k 0 } { $k < $count } { incr k } {
    free_serial $block eco_clock_delay
    set buffer [odb::dbInst_create $block $master eco_clock_delay_$serial]
    set net [odb::dbNet_create $block eco_clock_delay_net_$serial]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    lappend changed_nets [$net getName]
    incr serial
    incr inserted
  }
}

# A copy of a net's driver, placed at x y, that takes over the given sinks
proc eco_clock::insert_repeater { block net sinks x y } {
  variable serial
  variable changed_nets
  variable repeaters
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  free_serial $block eco_clock_repeater
  set buffer [odb::dbInst_create $block $master eco_clock_repeater_$serial]
  set out [odb::dbNet_create $block eco_clock_repeater_net_$serial]
  $out setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach sink $sinks {
    $sink disconnect
    $sink connect $out
  }
  lappend changed_nets [$net getName] [$out getName]
  incr serial
  incr repeaters
}

proc eco_clock::sta_pin { iterm } {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_clock::centre { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set n [llength $iterms]
  return [list [expr { round($sx / $n) }] [expr { round($sy / $n) }]]
}

# Port registers: delay chains ahead of early leaves, and late registers fed from higher up
# their branch. Returns the edits: {{leaf count} ...} {{register net count} ...}.
proc eco_clock::balance_ports { block report skip tolerance corner } {
  variable step
  set ports [port_registers $block $skip]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set edits {}
  set late_edits {}
  dict for {clock pins} $latencies {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if { [dict exists $corners $corner] } {
        set sum [expr { $sum + [dict get $corners $corner] }]
        incr count
      }
    }
    if { $count == 0 } {
      note $report "clock $clock: no latency at corner $corner"
      continue
    }
    set mean [expr { $sum / $count }]
    # port registers by leaf, in ps against the mean, and the late ones with their latency
    set leaves [dict create]
    set late {}
    set worst 0.0
    set port_count 0
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst eq "NULL" || ![dict exists $ports [$inst getName]] || ![dict exists $corners $corner] } {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL" } {
        continue
      }
      set error [expr { ([dict get $corners $corner] - $mean) * 1e12 }]
      if { abs($error) > abs($worst) } {
        set worst $error
      }
      incr port_count
      dict lappend leaves [[[$clock_net getFirstOutput] getInst] getName] $error
      if { $error > $tolerance } {
        lappend late [list $inst [expr { [dict get $corners $corner] * 1e12 }]]
      }
    }
    note $report [format "clock %s: %d port registers, mean latency %.1f ps at %s, worst %+.1f ps" \
      $clock $port_count [expr { $mean * 1e12 }] $corner $worst]
    dict for {leaf errors} $leaves {
      set error [expr { [tcl::mathop::+ {*}$errors] / [llength $errors] }]
      if { $error < -$tolerance } {
        set count [expr { max(1, round(-$error / $step)) }]
        note $report [format "  leaf %s: %d port registers %+.1f ps, %d delay buffers" \
          $leaf [llength $errors] $error $count]
        lappend edits [list $leaf $count]
      }
    }
    foreach register $late {
      lassign $register inst latency
      set move [move_late $inst $latency [expr { $mean * 1e12 }] $tolerance $clock $corner]
      if { [llength $move] == 0 } {
        note $report [format "  port register %s: %+.1f ps, no net up its branch brings it within %g ps, left as is" \
          [$inst getName] [expr { $latency - $mean * 1e12 }] $tolerance]
        continue
      }
      lassign $move net_name count estimate
      note $report [format "  port register %s: %+.1f ps, fed from %s with %d delay buffers, about %+.1f ps" \
        [$inst getName] [expr { $latency - $mean * 1e12 }] $net_name $count [expr { $estimate - $mean * 1e12 }]]
      lappend late_edits [list [$inst getName] $net_name $count]
    }
  }
  return [list $edits $late_edits]
}

# Arrival of a clock's rising edge at a pin at a corner, ps, midway between early and late as
# the latencies above; "" where the clock does not reach it
proc eco_clock::arrival { pin clock corner } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found $clock $corner] } {
    return ""
  }
  return [expr { [dict get $found $clock $corner] * 1e12 }]
}

# A late port register: the nearest net up its branch, through buffers only, whose driver's
# arrival, the register's own wire from its leaf driver and a chain of delay buffers come
# within the tolerance of the mean (ps). Returns {net count estimate}, or {} where none does.
proc eco_clock::move_late { inst latency mean tolerance clock corner } {
  variable step
  set net [[$inst findITerm CLK] getNet]
  set leaf_time [arrival [sta_pin [$net getFirstOutput]] $clock $corner]
  if { $leaf_time eq "" } {
    return {}
  }
  set wire [expr { max(0.0, $latency - $leaf_time) }]
  while { 1 } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      return {}
    }
    set time [arrival [sta_pin [$net getFirstOutput]] $clock $corner]
    if { $time eq "" } {
      return {}
    }
    set count [expr { max(0, round(($mean - $time - $wire) / $step)) }]
    set estimate [expr { $time + $wire + $count * $step }]
    if { abs($estimate - $mean) <= $tolerance } {
      return [list [$net getName] $count $estimate]
    }
  }
}

# Feeds a register's clock pin from another net of its branch, through a chain of delay buffers
# at the register
proc eco_clock::move_register { block name net_name count } {
  variable changed_nets
  variable moved
  set inst [$block findInst $name]
  set pin [$inst findITerm CLK]
  lappend changed_nets [[$pin getNet] getName] $net_name
  $pin disconnect
  $pin connect [$block findNet $net_name]
  if { $count > 0 } {
    insert_delay $block $inst $count CLK
  }
  incr moved
}

# Clock nets with sinks over the slew bound: a repeater for those sinks. Returns the edits:
# {net sinks x y}.
proc eco_clock::repair_slew { block report bound } {
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set row [expr { [[$block getBBox] yMax] / 2 }]
  set edits {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [sta_pin $iterm]
      if { $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $bound } {
        lappend far $iterm
        set worst [expr { max($worst, $slew) }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign [centre $far] cx cy
    set x [expr { ($dx + $cx) / 2 }]
    set y [expr { ($dy + $cy) / 2 }]
    set top 0
    foreach macro $macros {
      if { [$macro xMax] > min($dx, $cx) && [$macro xMin] < max($dx, $cx) && \
           [$macro yMax] > min($dy, $cy) && [$macro yMin] < max($dy, $cy) } {
        set top [expr { max($top, [$macro yMax]) }]
      }
    }
    if { $top > 0 } {
      set y [expr { $top + [$block getDbUnitsPerMicron] }]
    }
    note $report [format "  net %s: %d sinks up to %.0f ps, repeater at %.1f %.1f" [$net getName] \
      [llength $far] $worst [expr { $x / double([$block getDbUnitsPerMicron]) }] \
      [expr { $y / double([$block getDbUnitsPerMicron]) }]]
    lappend edits [list $net $far $x $y]
  }
  return $edits
}

# Register clock pins (flops and latches, not clock gates) over the sink bound: a repeater at
# their centre for those pins, on nets that the slew repair above leaves alone. Returns the
# edits: {net sinks x y}.
proc eco_clock::repair_sink_slew { block report bound skip_nets } {
  set edits {}
  set worst_left 0.0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL" || \
         [lsearch -exact $skip_nets [$net getName]] >= 0 } {
      continue
    }
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || ![is_sequential $inst] || \
           [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set pin [sta_pin $iterm]
      if { $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        continue
      }
      if { $slew > $bound } {
        lappend far $iterm
        set worst [expr { max($worst, $slew) }]
      } else {
        set worst_left [expr { max($worst_left, $slew) }]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    lassign [centre $far] x y
    note $report [format "  net %s: %d register clock pins up to %.1f ps, repeater at their centre %.1f %.1f" \
      [$net getName] [llength $far] $worst [expr { $x / double([$block getDbUnitsPerMicron]) }] \
      [expr { $y / double([$block getDbUnitsPerMicron]) }]]
    lappend edits [list $net $far $x $y]
  }
  note $report [format "register clock pins: bound %.1f ps at the slow corner, %d nets over it, worst of the rest %.1f ps" \
    $bound [llength $edits] $worst_left]
  return $edits
}

# The worst slack of the given kind at any of an instance's pins that exist
proc eco_clock::pin_slack { inst pins kind } {
  set worst ""
  foreach name $pins {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin $kind]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Leaves whose registers capture with less than the margin of setup slack while their launches
# have slack: a delay chain ahead of the leaf's driver, of enough buffers to bring the worst
# capture to the margin, and no more than the launches and the data inputs' hold allow. A leaf
# with port registers is left to the port balance. Slacks are in the session's unit, ps here.
# Returns the edits: {driver pin count}.
proc eco_clock::useful_skew { block report margin hold_margin ports } {
  variable step
  variable fast_step
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![is_sequential $inst] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set capture [pin_slack $inst {D} slack_max]
    if { $capture ne "" } {
      dict lappend leaves [[$clock_pin getNet] getName] $inst
    }
  }
  set edits {}
  dict for {net_name registers} $leaves {
    set capture ""
    set launch ""
    set hold ""
    set scan_hold ""
    set short 0
    set port_count 0
    foreach register $registers {
      set c [pin_slack $register {D} slack_max]
      set l [pin_slack $register {QN Q} slack_max]
      set h [pin_slack $register {D} slack_min]
      set s [pin_slack $register {SI} slack_min]
      if { $c ne "" && $c < $margin } {
        incr short
      }
      if { [dict exists $ports [$register getName]] } {
        incr port_count
      }
      foreach {name value} [list capture $c launch $l hold $h scan_hold $s] {
        if { $value ne "" && ([set $name] eq "" || $value < [set $name]) } {
          set $name $value
        }
      }
    }
    if { $short == 0 } {
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    set wanted [expr { int(ceil(($margin - $capture) / $step)) }]
    set line [format "  leaf %s: %d registers, %d capture setup slacks under %g ps, worst capture %+.1f ps, worst launch %s, worst data hold %s, worst scan hold %s" \
      $net_name [llength $registers] $short $margin $capture \
      [expr { $launch eq "" ? "none" : [format "%+.1f ps" $launch] }] \
      [expr { $hold eq "" ? "none" : [format "%+.1f ps" $hold] }] \
      [expr { $scan_hold eq "" ? "none" : [format "%+.1f ps" $scan_hold] }]]
    if { $driver eq "NULL" } {
      note $report "$line: no driver, left as is"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set pin CLK
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set pin A
    } else {
      note $report "$line: driven by $master, left as is"
      continue
    }
    if { $port_count } {
      note $report "$line: $port_count port registers, left to the port balance"
      continue
    }
    set count $wanted
    set limits {}
    if { $launch ne "" } {
      set by_launch [expr { int(floor(($launch - $margin) / $step)) }]
      if { $by_launch < $count } {
        set count $by_launch
        lappend limits launches
      }
    }
    if { $hold ne "" } {
      set by_hold [expr { int(floor(($hold - $hold_margin) / $fast_step)) }]
      if { $by_hold < $count } {
        set count $by_hold
        lappend limits "data hold"
      }
    }
    if { $count <= 0 } {
      note $report "$line: [join $limits { and }] too short for a delay buffer, left as is"
      continue
    }
    set cut [expr { [llength $limits] ? " (of $wanted, cut short by [join $limits { and }])" : "" }]
    note $report "$line: $count delay buffers$cut ahead of [$inst getName]"
    lappend edits [list [$inst getName] $pin $count]
  }
  return $edits
}

# Every clock edit above; with setup 0, the useful skew is left out (the hold stage).
proc eco_clock::run { report { setup 1 } } {
  variable changed_nets
  variable inserted
  variable repeaters
  variable moved
  set changed_nets {}
  set block [ord::get_db_block]
  set bound [expr { $::env(ECO_CLOCK_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
  # Both are decided on the extracted wires before either edits
  set slew_edits [repair_slew $block $report $bound]
  if { [info exists ::env(ECO_CLOCK_SINK_SLEW_LIMIT)] && $::env(ECO_CLOCK_SINK_SLEW_LIMIT) ne "" } {
    set sink_bound [expr { $::env(ECO_CLOCK_SINK_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
    lappend slew_edits {*}[repair_sink_slew $block $report $sink_bound \
      [lmap edit $slew_edits { [lindex $edit 0] getName }]]
  }
  lassign [balance_ports $block $report $::env(ECO_PORT_SKEW_SKIP) \
    $::env(ECO_PORT_SKEW_TOLERANCE) [lindex $::env(CORNERS) 0]] port_edits late_edits
  set skew_edits {}
  if { $setup } {
    set skew_edits [useful_skew $block $report $::env(ECO_USEFUL_SKEW_MARGIN) \
      $::env(ECO_HOLD_SLACK_MARGIN) [port_registers $block $::env(ECO_PORT_SKEW_SKIP)]]
  }
  foreach edit $slew_edits {
    insert_repeater $block {*}$edit
  }
  foreach edit $port_edits {
    lassign $edit leaf count
    insert_delay $block [$block findInst $leaf] $count
  }
  set early_buffers $inserted
  foreach edit $late_edits {
    move_register $block {*}$edit
  }
  set port_buffers $inserted
  foreach edit $skew_edits {
    lassign $edit driver pin count
    insert_delay $block [$block findInst $driver] $count $pin
  }
  set nets [llength $slew_edits]
  set leaves [llength $port_edits]
  set changed_nets [lsort -unique $changed_nets]
  note $report "clock edits: $repeaters repeaters on $nets nets, $early_buffers delay buffers ahead of $leaves leaves, $moved late port registers fed from higher up with [expr { $port_buffers - $early_buffers }] delay buffers, [expr { $inserted - $port_buffers }] ahead of [llength $skew_edits] leaves for setup, [llength $changed_nets] clock nets changed"
  return $changed_nets
}
