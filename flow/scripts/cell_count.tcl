# Instances of a database by what put them there, read from their names and masters
#
# The flow names the cells that it adds: the tree builder clkbuf_* and clkload_* (its dummy
# loads), the tree stage's own scripts delaybuf_*, clock_split_* and clock_balance_*, the
# routed ECO's clock edits eco_clock_*, hold repair hold*, port buffering input* and output*
# (and the scan stitch scan_in_buffer_* and scan_out_buffer_*), and the other repairs place*,
# wire*, rebuffer*, split*, clone* (gate clones) and load_slew*. Every other instance that is
# not a macro, tap or filler comes from the synthesized netlist (logic). A buffer whose name
# fits none of these is counted as "unknown" and fails the run, so that a new kind of added
# buffer is not counted as logic unnoticed; a new kind of added gate would still count as logic.
# Run by `make cell-count` (CELL_ODB, the final database by default).

read_db $::env(CELL_ODB)
set block [ord::get_db_block]
set kinds {logic port_buffer repair_buffer clock_tree hold_buffer tap macro filler unknown}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* $master] } {
    set kind tap
  } elseif { [regexp {^(FILLER|DECAP)} $master] } {
    set kind filler
  } elseif { [regexp {^(clkbuf_|clkload|delaybuf_|clock_split_|clock_balance_|eco_clock_)} $name] } {
    set kind clock_tree
  } elseif { [regexp {^hold[0-9]} $name] } {
    set kind hold_buffer
  } elseif { [regexp {^((input|output)[0-9]|scan_(in|out)_buffer_)} $name] } {
    set kind port_buffer
  } elseif { [regexp {^(place|wire|rebuffer|split|clone|load_slew)[0-9]} $name] } {
    set kind repair_buffer
  } elseif { [regexp {^[_a-z]} $name] && ![regexp {^(BUF|HB)} $master] } {
    set kind logic
  } elseif { [regexp {^_} $name] } {
    # synthesis's own buffers that the flow kept
    set kind logic
  } else {
    set kind unknown
    puts "unknown: $name ($master)"
  }
  dict incr counts $kind
}
set placed 0
foreach kind $kinds {
  puts [format "%-14s %8d" $kind [dict get $counts $kind]]
  if { $kind ni {filler unknown} } {
    incr placed [dict get $counts $kind]
  }
}
puts [format "%-14s %8d" "placed" $placed]
puts "(placed: every instance but fillers)"
if { [dict get $counts unknown] > 0 } {
  puts "FAIL: [dict get $counts unknown] instances of no known kind"
  exit 1
}
