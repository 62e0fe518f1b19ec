# Setup repair at the slow corner with ideal clocks, then final legal placement
source $::env(TGE_ROOT)/flow/scripts/load.tcl
load_stage 3_3_repair_design.odb $flow_sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
source $root/flow/scripts/mirror.tcl
mirror_cells
check_placement -verbose

save_stage 3_place.odb
