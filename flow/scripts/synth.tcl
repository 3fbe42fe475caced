# Yosys synthesis with inferred clock gates and named registers

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine optimization
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names, which the equivalence check matches on
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Stage clock gates
# Flops that share an enable get one ICG. We leave SE open here and drive it from the scan
# enable port below, because -tie_lo would keep gated flops from shifting.
set gate_cell $::env(CLOCK_GATE_CELL)
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell n:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd

# Flops and latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
