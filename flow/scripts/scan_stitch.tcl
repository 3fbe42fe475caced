# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Port behind a clock or enable pin, through buffers, inverters and clock gates
proc source_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set ports [$net getBTerms]
    if { $ports != {} } {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock branch of a clock pin: the first clock gate above it, through buffers and inverters,
# or "" for a flop that no gate drives
proc clock_branch { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      return [$inst getName]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock domain and clock branch, and every scan enable checked
set domains [dict create clk {} ring_clk {}]
set names {}
set branches [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    if { [source_port [$inst findITerm SE]] != $::env(SCAN_ENABLE_PORT) } {
      utl::error FLW 930 "Clock gate [$inst getName] has SE off $::env(SCAN_ENABLE_PORT)"
    }
    continue
  }
  if { ![string match SDF* $master_name] } {
    continue
  }
  if { [source_port [$inst findITerm SE]] != $::env(SCAN_ENABLE_PORT) } {
    utl::error FLW 931 "Scan flop [$inst getName] has SE off $::env(SCAN_ENABLE_PORT)"
  }
  set clock [source_port [$inst findITerm CLK]]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  dict set names [$inst getName] 1
  dict set branches [$inst getName] [clock_branch [$inst findITerm CLK]]
}

# A synchronizer's first stage is a flop named first beside one named q, as in sync_2ff
proc is_sync_first { inst } {
  set name [$inst getName]
  if { ![regexp {^(.*)\.first\$} $name -> prefix] } {
    return 0
  }
  foreach other [[[$inst findITerm QN] getNet] getITerms] {
    if { [string match "$prefix.q\$*" [[$other getInst] getName]] } {
      return 1
    }
  }
  return 0
}

# Chain order within a group of flops: up its west half and down its east half, each half
# in bands of a few rows that alternate direction, so that every link stays short
proc chain_order { flops } {
  set band_height 2.16
  set by_x [lsort -real -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set order {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] \
    upwards {1 0} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr { int([lindex $flop 2] / $band_height) }] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if { !$upwards } {
      set band_keys [lreverse $band_keys]
    }
    set eastwards 1
    foreach key $band_keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if { !$eastwards } {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set eastwards [expr { !$eastwards }]
    }
  }
  return $order
}

# Chains 0 to 14 in stripes of the clk flops from west to east, chain 15 the ring_clk flops
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set core_chains 15
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * [llength $core_flops] / $core_chains }]
  set last [expr { ($chain + 1) * [llength $core_flops] / $core_chains - 1 }]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains ring_clk]]

# Logic function of each output pin of a master, as a Tcl expression over its input pins
proc cell_functions { master_name } {
  global cell_function_cache
  if { [info exists cell_function_cache($master_name)] } {
    return $cell_function_cache($master_name)
  }
  set functions {}
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if { $cell != "" } {
    set inputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      if { [get_property $port direction] == "input" } {
        lappend inputs [get_property $port name]
      }
    }
    foreach port [get_lib_pins -of_objects $cell] {
      set function [$port function]
      if { [get_property $port direction] != "output" || $function == "" } {
        continue
      }
      # Sequential outputs name internal states, which are not input pins
      set used [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set combinational 1
      foreach name $used {
        if { [lsearch -exact $inputs $name] < 0 } {
          set combinational 0
        }
      }
      if { !$combinational } {
        continue
      }
      set template [string map {* " && " + " || " ^ " ^ "} $function]
      set template [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $template {$value(\1)}]
      lappend functions [get_property $port name] $used $template
    }
  }
  set cell_function_cache($master_name) $functions
  return $functions
}

# Output of a function with some inputs known, or "" while it still depends on the others
proc evaluate { used template known } {
  set free {}
  foreach name $used {
    if { [dict exists $known $name] } {
      set value($name) [dict get $known $name]
    } else {
      lappend free $name
    }
  }
  set result ""
  for { set pattern 0 } { $pattern < (1 << [llength $free]) } { incr pattern } {
    set bit 0
    foreach name $free {
      set value($name) [expr { ($pattern >> $bit) & 1 }]
      incr bit
    }
    set output [expr { [expr [subst -nocommands $template]] ? 1 : 0 }]
    if { $result == "" } {
      set result $output
    } elseif { $result != $output } {
      return ""
    }
  }
  return $result
}

# Whether a clock pin sees its port's edges, through clock gates enabled by known constants
proc clock_runs { iterm constants } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    if { [$net getBTerms] != {} } {
      return 1
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set enable [[$inst findITerm ENA] getNet]
      if { ![dict exists $constants $enable] || [dict get $constants $enable] != 1 } {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Scan flops whose D input is forced to a constant, with the clock running, while a reset
# synchronizer holds its reset in the functional mode
proc reset_flops { synchronizer } {
  set block [ord::get_db_block]
  set constants [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match "$synchronizer.*" [$inst getName]] && [$inst findITerm QN] != "NULL" } {
      set reset_port [source_port [$inst findITerm RESETN]]
      dict set constants [[$inst findITerm QN] getNet] 1
      lappend pending [[$inst findITerm QN] getNet]
    } elseif { [regexp {^TIE(HI|LO)} $master_name -> level] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          dict set constants [$iterm getNet] [expr { $level == "HI" }]
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  # Functional mode, with the reset port low
  foreach { port level } [list $reset_port 0 $::env(SCAN_ENABLE_PORT) 0 test_mode 0] {
    set net [[$block findBTerm $port] getNet]
    dict set constants $net $level
    lappend pending $net
  }

  while { $pending != {} } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set inst [$sink getInst]
      set known [dict create]
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if { [$iterm isInputSignal] && $input_net != "NULL" && [dict exists $constants $input_net] } {
          dict set known [[$iterm getMTerm] getName] [dict get $constants $input_net]
        }
      }
      foreach { pin used template } [cell_functions [[$inst getMaster] getName]] {
        set output_net [[$inst findITerm $pin] getNet]
        if { $output_net == "NULL" || [dict exists $constants $output_net] } {
          continue
        }
        set output [evaluate $used $template $known]
        if { $output != "" } {
          dict set constants $output_net $output
          lappend pending $output_net
        }
      }
    }
  }

  set flops [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set data [[$inst findITerm D] getNet]
      if { $data != "NULL" && [dict exists $constants $data] \
        && [clock_runs [$inst findITerm CLK] $constants] } {
        dict set flops [$inst getName] 1
      }
    }
  }
  return $flops
}

# Nearest free reset flop to a chain's end, in that chain or in the others
proc nearest_end { chains chain others resets taken own } {
  lassign [lindex $chains $chain end] last_inst last_x last_y
  set best {}
  set best_distance 0.0
  foreach other $others {
    if { ($other == $chain) != $own } {
      continue
    }
    set flops [lindex $chains $other]
    for { set k 0 } { $k < [llength $flops] } { incr k } {
      lassign [lindex $flops $k] inst x y
      if { ![dict exists $resets [$inst getName]] || [lsearch -exact $taken [$inst getName]] >= 0 \
        || [is_sync_first $inst] } {
        continue
      }
      set distance [expr { abs($x - $last_x) + abs($y - $last_y) }]
      if { $best == {} || $distance < $best_distance } {
        set best [list $other $k]
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Chain ends
# Each chain ends on a flop that its domain's reset clears, so that scan_out is known in the
# functional mode once the resets have acted. We find these flops from the netlist rather than
# from their names, because the synthesis names mark other synchronous clears as well and say
# nothing of a clock gate that is shut during reset. A chain without such a flop borrows the
# nearest one from a neighbouring chain of its clock and gives back a flop in exchange.
set reset_by_domain [dict create clk [reset_flops core_reset] ring_clk [reset_flops ring_reset]]
set ends [dict create]
foreach own {1 0} {
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    if { [dict exists $ends $chain] } {
      continue
    }
    set domain [expr { $chain < $core_chains ? "clk" : "ring_clk" }]
    set resets [dict get $reset_by_domain $domain]
    set others $chain
    if { $domain == "clk" } {
      set others {}
      for { set other 0 } { $other < $core_chains } { incr other } {
        lappend others $other
      }
    }
    lassign [nearest_end $chains $chain $others $resets [dict values $ends] $own] best distance
    if { $best == {} } {
      if { !$own } {
        utl::error FLW 935 "Scan chain $chain has no flop cleared by its reset"
      }
      continue
    }
    lassign $best donor k
    set flops [lindex $chains $chain]
    set end_flop [lindex $chains $donor $k]
    if { $donor == $chain } {
      set flops [lreplace $flops $k $k]
    } else {
      # The donor takes in exchange our flop nearest the one it gives, so both lengths hold
      lassign $end_flop end_inst end_x end_y
      set swap 0
      set swap_distance -1.0
      for { set j 0 } { $j < [llength $flops] } { incr j } {
        lassign [lindex $flops $j] inst x y
        set gap [expr { abs($x - $end_x) + abs($y - $end_y) }]
        if { $swap_distance < 0 || $gap < $swap_distance } {
          set swap $j
          set swap_distance $gap
        }
      }
      set donor_flops [lindex $chains $donor]
      lset donor_flops $k [lindex $flops $swap]
      lset chains $donor $donor_flops
      set flops [lreplace $flops $swap $swap]
    }
    lappend flops $end_flop
    lset chains $chain $flops
    dict set ends $chain [[lindex $end_flop 0] getName]
    utl::info FLW 936 "Scan chain $chain ends on [[lindex $end_flop 0] getName],\
      [format %.1f $distance] um from the old end"
  }
}

# Length of the link between two flops, um
proc gap { flop other } {
  return [expr { abs([lindex $flop 1] - [lindex $other 1]) + abs([lindex $flop 2] - [lindex $other 2]) }]
}

# A chain's flops grouped by clock branch, each branch in chain order. The branches follow in
# chain order of their centres, and the end flop's branch comes last, so that the chain still
# ends on its end flop. A branch is walked backwards where that shortens its links to the
# flops on either side.
proc branch_order { flops branches } {
  set end_flop [lindex $flops end]
  set end_branch [dict get $branches [[lindex $end_flop 0] getName]]
  set groups [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [dict get $branches [[lindex $flop 0] getName]] $flop
  }

  # Branches by their centres
  set centres {}
  dict for { branch members } $groups {
    if { $branch eq $end_branch } {
      continue
    }
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr { $x + [lindex $flop 1] }]
      set y [expr { $y + [lindex $flop 2] }]
    }
    lappend centres [list $branch [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]]
  }
  set sequence {}
  foreach centre [chain_order $centres] {
    lappend sequence [lindex $centre 0]
  }
  if { [dict exists $groups $end_branch] } {
    lappend sequence $end_branch
  }

  # Flops of each branch
  set order {}
  foreach branch $sequence {
    set part [chain_order [dict get $groups $branch]]
    set forward 0.0
    set backward 0.0
    if { $order != {} } {
      set forward [gap [lindex $order end] [lindex $part 0]]
      set backward [gap [lindex $order end] [lindex $part end]]
    }
    if { $branch eq $end_branch } {
      set forward [expr { $forward + [gap [lindex $part end] $end_flop] }]
      set backward [expr { $backward + [gap [lindex $part 0] $end_flop] }]
    }
    if { $backward < $forward } {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  lappend order $end_flop
  return $order
}

# Branch order
# A scan hop between two clock branches sees the whole skew between them. The tree's balance
# puts some branches 100 ps or more apart, and in run b01 the global-route stage's hold repair
# stopped on such hops (RSZ-0064). With SCAN_ORDER = branch each chain keeps its flops and its
# end but crosses between branches as few times as it can. The default, location, keeps the
# order by location alone.
set scan_order [expr { [info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location" }]
if { $scan_order ni {location branch} } {
  utl::error FLW 937 "SCAN_ORDER is location or branch, not $scan_order"
}
set location_chains $chains
if { $scan_order eq "branch" } {
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    lset chains $chain [branch_order [lindex $chains $chain] $branches]
  }
}

# Buffer between a scan port and the chain, placed at the port
proc port_buffer_at { name bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# QN net of a flop, made if the flop has no load of its own
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# SDFH has only QN, so each flop passes on the inverse of what it took in.
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Input port and its buffer
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set in_buffer [port_buffer_at "scan_in_buffer_$chain" $scan_in]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous

  # Flops in order
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # Output port: the tie that the RTL left goes, and a buffer drives the port
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" } {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $scan_out connect $out_net
  set out_buffer [port_buffer_at "scan_out_buffer_$chain" $scan_out]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  utl::info FLW 933 "Scan chain $chain: [llength $flops] flops, [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName]"
  incr chain
}

# Chain lengths, the stitched wire and the links between clock branches, for the record, each
# against the order by location alone
proc chain_figures { chains branches } {
  set wire 0.0
  set crossings {}
  foreach flops $chains {
    set count 0
    for { set k 1 } { $k < [llength $flops] } { incr k } {
      set wire [expr { $wire + [gap [lindex $flops $k] [lindex $flops $k-1]] }]
      if { [dict get $branches [[lindex $flops $k 0] getName]] ne \
        [dict get $branches [[lindex $flops $k-1 0] getName]] } {
        incr count
      }
    }
    lappend crossings $count
  }
  return [list $wire $crossings]
}

lassign [chain_figures $chains $branches] wire crossings
lassign [chain_figures $location_chains $branches] location_wire location_crossings
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set chain_clocks {}
  set chain_branches {}
  foreach flop [lindex $chains $chain] {
    lappend chain_clocks [source_port [[lindex $flop 0] findITerm CLK]]
    lappend chain_branches [dict get $branches [[lindex $flop 0] getName]]
  }
  utl::info FLW 938 "Scan chain $chain: [llength [lindex $chains $chain]] flops of\
    [join [lsort -unique $chain_clocks] " and "], [llength [lsort -unique $chain_branches]] clock branches,\
    [lindex $crossings $chain] links between branches ([lindex $location_crossings $chain] by location)"
}
utl::info FLW 934 "Scan stitch: [dict size $names] flops in [llength $chains] chains, [format %.0f $wire] um between flops"
utl::info FLW 939 "Scan order $scan_order: [tcl::mathop::+ {*}$crossings] links between clock branches\
  ([tcl::mathop::+ {*}$location_crossings] by location), [format %.0f $wire] um between flops\
  ([format %.0f $location_wire] um by location)"
