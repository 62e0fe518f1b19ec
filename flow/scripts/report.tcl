# Placed design: timing at the slow corner with scan flops, clock gates, OCV and uncertainty in,
# area, threshold-voltage mix and congestion
source $::env(TGE_ROOT)/flow/scripts/load.tcl
load_stage 3_place.odb $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# instance groups by query
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set generator_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_gather/g_agen*]
set sh_inputs [get_ports {sh_rd_valid sh_rd_row* sh_rd_swizzle* sh_release*}]
set sh_outputs [get_ports {sh_rd_ready sh_rd_data_valid sh_rd_data* sh_done*}]
set fab_inputs [get_ports {fab_req_ready fab_ret_valid fab_ret_tag* fab_ret_data*}]
set fab_outputs [get_ports {fab_req_valid fab_req_addr* fab_req_tag* fab_ret_credit}]

# timing summary
set timing $report_dir/3_place_timing.rpt
set fields {-fields {slew cap fanout} -digits 1}
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 3 {*}$fields >> $timing

# worst paths by kind
set paths $report_dir/3_place_paths.rpt
report_checks -path_delay max -from $banks {*}$fields > $paths
report_checks -path_delay max -to $bank_inputs {*}$fields >> $paths
report_checks -path_delay max -to $generator_flops {*}$fields >> $paths
report_checks -path_delay max -from $sh_inputs {*}$fields >> $paths
report_checks -path_delay max -to $sh_outputs {*}$fields >> $paths
report_checks -path_delay max -from $fab_inputs {*}$fields >> $paths
report_checks -path_delay max -to $fab_outputs {*}$fields >> $paths

# slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

# area, utilization and threshold-voltage mix
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set instances 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr instances
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match ICG* [$master getName]]} { incr gates }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/3_place_summary.rpt w]
puts $summary [format "standard cells %d, area %.1f um2; macros %.1f um2; core %.1f um2" $instances $cell_area $macro_area $core_area]
puts $summary [format "utilization %.2f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "scan flops $flops, clock gates $gates"
dict for {vt count} $counts {
  puts $summary [format "Vt %-2s %6d instances, %.1f%%" $vt $count [expr {100.0 * $count / $instances}]]
}
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $report_dir/3_place_summary.rpt]

# congestion: a global route on the placed design, not kept
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt -verbose
