# Macro row along the south core edge, in data-flow order from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

# Banks of one kind, in the order of their instance paths
proc banks { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 910 "Expected $count $master_name macros, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

lassign [banks fakeram7_256x32 2] sketch0 sketch1
lassign [banks fakeram_256x64 4] bucket0 bucket1 bucket2 bucket3
set dictionary [banks fakeram_256x128 8]

# Row from west to east
# Each column lists its macros from the core edge upwards. The pins of a fakeram are on its
# west edge, so MY turns them east. Columns with no channel between them stand back to back.
set west_band 32.0
set channel 12.0
set columns [list \
  [list MY $sketch1 $sketch0] $channel \
  [list R0 $bucket1 $bucket0] \
  [list MY $bucket3 $bucket2] $channel \
  [list R0 [lindex $dictionary 0]] \
  [list MY [lindex $dictionary 1]] $channel \
  [list R0 [lindex $dictionary 2]] \
  [list MY [lindex $dictionary 3]] $channel \
  [list R0 [lindex $dictionary 4]] \
  [list MY [lindex $dictionary 5]] $channel \
  [list R0 [lindex $dictionary 6]] \
  [list MY [lindex $dictionary 7]]]

# The keep-out around each macro is a placement blockage, so that global placement leaves it
# empty as well as the rows that tapcell cuts there.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set site_width 0.054
# A pin at the foot of a stacked macro came within M4 spacing of the macro under it, which
# the router can't repair, so stacked macros stand apart. At 1.08 um the upper macro's pins
# fell half an M4 pitch off the routing grid (DRT-0418 on each of them), and the detailed
# router found no path to ten of them (DRT-0255). 1.104 um is 23 M4 pitches, so the upper
# macro keeps the lower macro's pin grid.
set stack_gap 1.104
set m4_pitch 0.048
# Each macro of a stack stands a whole number of M4 pitches above the core edge.
proc check_stack_offset { name offset pitch } {
  set steps [expr { $offset / $pitch }]
  if { abs($steps - round($steps)) > 1e-6 } {
    utl::error FLW 911 "$name stands $offset um above the core edge, off the $pitch um M4 pitch"
  }
}
set x [expr { $core_left + $west_band }]
foreach column $columns {
  if { [llength $column] == 1 } {
    set x [expr { $x + $column }]
    continue
  }
  set x [expr { round($x / $site_width) * $site_width }]
  set orientation [lindex $column 0]
  set y $core_bottom
  set width 0.0
  foreach inst [lrange $column 1 end] {
    set master [$inst getMaster]
    check_stack_offset [$inst getName] [expr { $y - $core_bottom }] $m4_pitch
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr { max([$box xMin] - round($halo_x * $dbu), [$core xMin]) }] \
      [expr { max([$box yMin] - round($halo_y * $dbu), [$core yMin]) }] \
      [expr { min([$box xMax] + round($halo_x * $dbu), [$core xMax]) }] \
      [expr { min([$box yMax] + round($halo_y * $dbu), [$core yMax]) }]
    set y [expr { $y + [$master getHeight] / double($dbu) + $stack_gap }]
    set width [expr { max($width, [$master getWidth] / double($dbu)) }]
  }
  set x [expr { $x + $width }]
}
