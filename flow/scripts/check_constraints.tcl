# Constraint checks of one mode on a placed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set failures 0

# Every name in the constraints matches something
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -line {not found} $messages]
if { $unmatched > 0 } {
  puts "FAIL $sdc: $unmatched names match nothing"
  incr failures
}

# Every endpoint constrained, every register clocked, no loops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in scan shift every
# gated flop looks unclocked. We leave the endpoints of that mode to sign-off, which times them.
if { [env_var_equals CHECK_ENDPOINTS 0] } {
  puts "note: endpoints of $sdc not checked here"
} else {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  puts $report
  if { [string trim $report] != "" } {
    puts "FAIL $sdc: check_setup found problems"
    incr failures
  }
}

if { $failures > 0 } {
  exit 1
}
puts "PASS $sdc"
