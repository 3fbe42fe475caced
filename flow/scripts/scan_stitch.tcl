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

# Scan flops by clock domain, and every scan enable checked
set domains [dict create clk {} ring_clk {}]
set names {}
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

# A chain that would end on a synchronizer's first stage ends one flop earlier instead
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set flops [lindex $chains $chain]
  if { [is_sync_first [lindex $flops end 0]] } {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    lset chains $chain $flops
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

# Chain lengths and the stitched wire, for the record
set wire 0.0
foreach flops $chains {
  for { set k 1 } { $k < [llength $flops] } { incr k } {
    set wire [expr { $wire + abs([lindex $flops $k 1] - [lindex $flops $k-1 1]) \
      + abs([lindex $flops $k 2] - [lindex $flops $k-1 2]) }]
  }
}
utl::info FLW 934 "Scan stitch: [dict size $names] flops in [llength $chains] chains, [format %.0f $wire] um between flops"
