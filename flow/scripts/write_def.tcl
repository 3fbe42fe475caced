# DEF and master sizes of a placed database, for the floorplan check

read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)

set masters [open $::env(CHECK_DEF).masters w]
set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $masters [join [list [$master getName] [$master getType] \
      [expr { [$master getWidth] / $dbu }] [expr { [$master getHeight] / $dbu }]] "\t"]
  }
}
close $masters
