# Scan flops in place of plain flops, ahead of floorplan repair and placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# The flow's scan_replace fails on ASAP7, so we swap each flop by hand. SI takes the flop's own
# D net until the chains are stitched, which keeps every flop a plain register in both modes
# and adds no tie cells that the stitching would remove again.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    continue
  }
  set name [$inst getName]

  # The reset synchronizer flops stay out of the chains
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "No scan twin for $master_name ($name)"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if { $output != "NULL" } {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops swapped, $kept excluded flops kept"
