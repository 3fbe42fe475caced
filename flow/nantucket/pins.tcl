# Block pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# Ports of one bus or a list of scalars, lowest bit first
proc ports { args } {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched == {} } {
      utl::error FLW 920 "No port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places pins evenly from first to last along one die edge, on the layer's tracks
proc place_row { names layer edge first last } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set track_offset 0.012
  set track_pitch 0.048
  set step [expr { [llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0 }]
  set position $first
  foreach name $names {
    set on_track [expr { $track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch }]
    switch $edge {
      west {
        set location [list 0 $on_track]
      }
      east {
        set location [list [expr { [$die xMax] / $dbu }] $on_track]
      }
      south {
        set location [list $on_track 0]
      }
      north {
        set location [list $on_track [expr { [$die yMax] / $dbu }]]
      }
    }
    set size [expr { $edge in {west east} ? {0.24 0.024} : {0.024 0.24} }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# West and east streams
# Both rows span the lower 85% of revision A's core height (PIN_CORE_HEIGHT), in either
# revision, so that revision B, whose core is lower, keeps them where revision A has them.
set stream_bottom [expr { $core_bottom + 2.0 }]
set stream_top [expr { $core_bottom + 0.85 * $::env(PIN_CORE_HEIGHT) - 2.0 }]
if { $stream_top > $core_bottom + $core_height } {
  utl::error FLW 921 "Stream pins reach $stream_top um, above the core"
}
place_row [ports in_tvalid in_tlast in_tready in_tdata*] M4 west $stream_bottom $stream_top
place_row [ports out_tvalid out_tlast out_tready out_tkeep* out_tuser* out_tdata*] M4 east \
  $stream_bottom $stream_top

# North ring, centred on the edge
set ring_pins [ports ring_in_valid ring_in_frame* ring_out_valid ring_out_frame*]
set ring_pitch 0.96
set ring_span [expr { ([llength $ring_pins] - 1) * $ring_pitch }]
set ring_first [expr { ($core_left + $core_right - $ring_span) / 2 }]
place_row $ring_pins M5 north $ring_first [expr { $ring_first + $ring_span }]

# South clocks, resets and test controls at the foot of channel 4
# Channel 4 is the gap between the fourth and fifth dictionary banks from the west.
set dictionary {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend dictionary [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set dictionary [lsort -integer -index 0 $dictionary]
set channel_middle [expr { ([lindex $dictionary 3 1] + [lindex $dictionary 4 0]) / 2.0 / $dbu }]
set control_pins [ports rst_n clk ring_clk ring_rst_n scan_en test_mode]
set control_pitch 0.96
set control_span [expr { ([llength $control_pins] - 1) * $control_pitch }]
set control_first [expr { $channel_middle - $control_span / 2 }]
place_row $control_pins M5 south $control_first [expr { $control_first + $control_span }]

# South scan ports, inputs under the west band and outputs under the east band
set scan_pitch 0.96
set scan_span [expr { 15 * $scan_pitch }]
set scan_in_first [expr { $core_left + 8.0 }]
place_row [ports scan_in*] M5 south $scan_in_first [expr { $scan_in_first + $scan_span }]
set scan_out_first [expr { $core_right - 8.0 - $scan_span }]
place_row [ports scan_out*] M5 south $scan_out_first [expr { $scan_out_first + $scan_span }]
