# Global route on M2 to M7 around the reserved M7 stripes, then repair on its parasitics
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
load_stage 4_cts.odb

set report_dir $flow_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

set ::clock_tree_built 1
read_sdc $root/flow/constraints/$flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Overflow stops the stage here: the database is kept for a look, but no stamp is made.
pin_access
if {[catch {global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose} message]} {
  write_db $flow_dir/5_1_grt-failed.odb
  error "global route: $message"
}

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# Hold buffers and resized drivers leave slow edges behind them, so design repair runs again after
# timing repair, with a margin for the gap between global-route and extracted parasitics.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs so that a later
# kit or LEF with rules is repaired here.
repair_antennas
check_antennas -report_file $report_dir/5_1_antennas.rpt

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_electrical.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew cap fanout} -digits 1 > $report_dir/5_1_hold.rpt

save_stage 5_1_grt.odb

# Detailed routing starts only with setup nearly met at global route.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_setup_limit} {
  error [format "global route: worst setup slack %.1f ps, beyond the %.0f ps allowed before detailed routing" $worst $route_setup_limit]
}
