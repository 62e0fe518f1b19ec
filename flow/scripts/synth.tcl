# Synthesis of tge: every module kept, clock gates inferred on the ICG cell, then mapped by ABC
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, one netlist module per RTL module so that cells count by unit
synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
opt -purge

# clock gates
# Yosys ties the test enable low; the scan stage joins it to scan_en. The request skid gates its
# registers in the RTL on registered enables, and an inferred gate there would put the late
# fab_req_ready on a gate enable again, so the skid is left out.
select -assert-mod-count 1 tge_req_skid*
# A flop whose synchronous reset overrides its enable cannot be gated, since the reset must act while
# the enable is low; the map folds the reset into the enable, so that the gate opens for it too.
techmap -map $::env(TGE_RESET_ENABLE_MAP) * tge_req_skid* %d
simplemap
opt_merge
opt_clean
clockgate -pos $::env(TGE_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(TGE_CLOCK_GATE_MIN_FLOPS) \
  * tge_req_skid* %d

# flip-flops, named after the registers they hold
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:\$_*DFF*
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
