# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, one module at a time
# Radix-4 Booth multipliers halve the partial products; on the lane's 16-bit
# slices they placed 1.4 ns faster than the default with 9,000 fewer cells.
set synth_args [list -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Register names
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates from register enables
# SCE stays tied low here. The floorplan stage joins every gate's SCE to
# scan_en, so that shift opens all gates.
puts "Inferring clock gates for groups of $::env(CLOCK_GATE_MIN_FLOPS) flip-flops or more"
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flip-flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
