# Macro legality and supply connections on a placed database

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

# Macros: fixed, inside the core, on the grid, upright or mirrored, apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if { ![$inst isFixed] } {
    lappend problems "not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend problems "turned [$inst getOrient]"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { $problems != {} } {
    puts "FAIL macro $name: [join $problems {, }]"
    incr failures
  }
}
puts "[llength $macros] macros checked"

# Supply pins of every instance on a supply net of their kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 20 } {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  puts "FAIL $unconnected supply pins unconnected"
  incr failures
}

# Grid continuity from the block pins to macros and taps
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    puts "FAIL supply grid $net_name: $message"
    incr failures
  }
}

if { $failures > 0 } {
  exit 1
}
puts "PASS layout checks"
