# Port buffers, tie cells, slew, capacitance and fanout, then legal placement
source $::env(TGE_ROOT)/flow/scripts/load.tcl
load_stage 3_2_scan_chains.odb $flow_sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Yosys leaves one tie cell a module; each load gets its own.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# The modes hold scan_en by case analysis, which hides its net from buffer_ports and repair_design;
# freed here, it gets a port buffer and a tree to every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement
save_stage 3_3_repair_design.odb
