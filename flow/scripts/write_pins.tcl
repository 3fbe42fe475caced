# Pin file of a block: every pin shape with its edge, layer, size and centre

# The hand-off views source this file with the database already loaded
if { [[ord::get_db] getChip] == "NULL" } {
  read_db $::env(PINS_ODB)
}
set block [ord::get_db_block]
set die [$block getDieArea]

# Centres fall on half database units, which four decimals must hold exactly so that
# files of two revisions compare as text.
set dbu [$block getDbUnitsPerMicron]
if { 10000 % (2 * $dbu) != 0 } {
  utl::error FLW 990 "$dbu database units per um do not fit four decimals"
}
proc um { value } {
  return [format %.4f [expr { $value / double($::dbu) }]]
}

# One row per pin shape
# A supply pin is a set of straps inside the die, so its edge is none. A signal pin's edge
# is the die edge that its shape touches.
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edges {}
      if { $use in {power ground} } {
        set edges none
      } else {
        if { [$box xMin] == [$die xMin] } {
          lappend edges west
        }
        if { [$box xMax] == [$die xMax] } {
          lappend edges east
        }
        if { [$box yMin] == [$die yMin] } {
          lappend edges south
        }
        if { [$box yMax] == [$die yMax] } {
          lappend edges north
        }
        if { [llength $edges] > 1 } {
          utl::error FLW 991 "Pin $name touches the die edges [join $edges { and }]"
        }
        if { $edges == {} } {
          set edges none
        }
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set along [expr { $edges in {west east} ? $y : $x }]
      lappend rows [list [lsearch {west east south north none} $edges] $along $name $direction \
        $use $edges [[$box getTechLayer] getName] [um [$box getDX]] [um [$box getDY]] [um $x] [um $y]]
    }
  }
  if { $shapes == 0 } {
    utl::error FLW 992 "Pin $name has no shape"
  }
}

# Sorted by edge, then by position along it, then by name
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 1 -real $rows]
set rows [lsort -index 0 -integer $rows]

set file [open $::env(PINS_FILE) w]
puts $file "# Pin file of [$block getName], written from [file normalize $::env(PINS_ODB)]"
puts $file "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $file "# Lengths in um. x and y are the centre of the pin shape. Supply pins (use power or\
  ground) are straps inside the die, with edge none."
puts $file "# name direction use edge layer width height x y"
foreach row $rows {
  puts $file [join [lrange $row 2 end] " "]
}
close $file
puts "[llength $rows] pin shapes written to $::env(PINS_FILE)"
