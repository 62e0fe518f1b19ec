# tge functional mode at the 1.1 GHz grade (ps, fF)

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 3000 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical timing view, so they carry twice the cell derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Functional mode holds the scan enable low, which also opens the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# port groups
set sh_inputs [get_ports {sh_rd_valid sh_rd_row* sh_rd_swizzle* sh_release*}]
set sh_outputs [get_ports {sh_rd_ready sh_rd_data_valid sh_rd_data* sh_done*}]
set fab_inputs [get_ports {fab_req_ready fab_ret_valid fab_ret_tag* fab_ret_data*}]
set fab_outputs [get_ports {fab_req_valid fab_req_addr* fab_req_tag* fab_ret_credit}]
set ring_inputs [get_ports {ring_in_data* ring_in_req ring_out_ack}]
set ring_outputs [get_ports {ring_in_ack ring_out_data* ring_out_req}]
set reset_inputs [get_ports {core_rst_n ring_rst_n fab_rst_n}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]

# drivers and loads
# fab_rst_n belongs to the fabric's port group, the other resets to the rest.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $sh_inputs $fab_inputs $ring_inputs [get_ports fab_rst_n]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {core_clk ring_clk scan_en core_rst_n ring_rst_n}] $core_scan_inputs $ring_scan_inputs]
set_load 3 [concat $sh_outputs $sh_inputs]
set_load 6 [concat $fab_outputs $fab_inputs [get_ports fab_rst_n]]
set_load 10 [concat $ring_outputs $ring_inputs]
set_load 10 [concat [get_ports {core_clk ring_clk scan_en core_rst_n ring_rst_n}] $core_scan_inputs $core_scan_outputs $ring_scan_inputs $ring_scan_outputs]

# port budgets from the mean clock arrival
# The budgets outside keep the 1.0 GHz grade's shares of the cycle (40% on sh_, 55% on fab_), since
# the cluster and the fabric close at the faster clock too.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# shader read port, north edge
set_input_delay {*}$core_outside -max 364 $sh_inputs
set_input_delay {*}$core_outside -min 0 $sh_inputs
set_output_delay {*}$core_outside -max 364 $sh_outputs
set_output_delay {*}$core_outside -min 0 $sh_outputs

# L2 fabric request and return, south edge
set_input_delay {*}$core_outside -max 500 $fab_inputs
set_input_delay {*}$core_outside -min 0 $fab_inputs
set_output_delay {*}$core_outside -max 500 $fab_outputs
set_output_delay {*}$core_outside -min 0 $fab_outputs

# scan ports, west edge; chains 0 to 6 on core_clk, chain 7 on ring_clk
set_input_delay {*}$core_outside -max 364 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 364 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# register ring links, west edge
set_input_delay {*}$ring_outside -max 40000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 40000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Each ring link is two-phase bundled data: the request toggle goes through a synchronizer and the
# byte is captured only after the toggle is seen, so the link is bounded as an asynchronous path of
# 40 ns outside plus 5 ns inside rather than timed against one ring_clk edge.
set_max_delay 45000 -ignore_clock_latency -from $ring_inputs
set_max_delay 45000 -ignore_clock_latency -to $ring_outputs
# The link's hold is set by the handshake, which holds the byte until the acknowledge returns.
set_false_path -hold -from $ring_inputs
set_false_path -hold -to $ring_outputs

# resets, west edge
# OpenSTA starts a path at a port only from an input delay, so each reset gets one at the edge of the
# clock of its synchronizer (ring_rst_n also feeds a core_clk synchronizer).
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Resets are asynchronous inputs, each into a two-flop synchronizer. The wire to the first stage is
# bounded to one core period, the faster of the clocks that the reset ports feed.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
# A synchronizer's first stage has no hold relation to the reset's source.
set_false_path -hold -from $reset_inputs

# The register bridge holds its data for at least two cycles of the receiving clock before the
# request toggle is seen there, so every core_clk and ring_clk crossing is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
