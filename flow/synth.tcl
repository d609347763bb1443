source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays become registers word by word, before synthesis can widen a shift line into fewer, wider words, so that each
# register keeps its RTL name (array[word][bit])
yosys proc
memory_collect
memory_map
opt_clean

# coarse and fine
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# -nordff keeps each twiddle table behind the tag register that addresses it. Otherwise memory_dff moves that
# register past the table, and the flops it makes there have no RTL name.
synth -flatten -run :fine -nordff {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Every register bank with an enable gets a gate, whose test enable is scan_en so that shift reaches each flop.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(RSMP_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
  set gate_name [lindex [split $gate /] end]
  if {[string match *clockgate* $gate_name]} {
    yosys connect -port $gate_name SE scan_en
  }
}
yosys cd

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# gates
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# registers with a constant input
# ABC finds that u_ramp.product_carry[33:31] always load 0, which the passes before mapping do not see. A flop whose
# input is tied is replaced by its constant, as opt_dff does before mapping, because the RTL comparison leaves such a
# flop undecided.
techmap -map $::env(RSMP_FLOW)/constant_registers.v
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
