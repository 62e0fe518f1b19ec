# Setup and hold repair on the built tree, slow and fast corners together
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
load_stage 4_2_macro_clocks.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$flow_sdc
set_propagated_clock [all_clocks]

# The functional mode holds scan_en low; freed here, the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source $root/flow/scripts/mirror.tcl
mirror_cells
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period
# The port budgets hold only for registers near the mean arrival (sign-off: 50 ps at 1 GHz).
source $root/flow/scripts/port_registers.tcl
foreach corner $corners {
  report_port_register_spread core_clk $corner $port_register_limit
}

save_stage 4_cts.odb
