# Final database, DEF and netlist; extracted timing at both corners, area and the flow's own IR drop
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
load_stage 6_1_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
global_connect

# Written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc $root/flow/constraints/$flow_sdc
set_propagated_clock [all_clocks]

# timing
set timing $report_dir/6_final_timing.rpt
set fields {-fields {slew cap fanout} -digits 1}
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_clock_skew -setup -corner slow >> $timing
report_clock_skew -hold -corner fast >> $timing
report_clock_latency >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 {*}$fields >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 {*}$fields >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

# area and threshold-voltage mix
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr instances
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary [format "standard cells %d, area %.1f um2; macros %.1f um2; core %.1f um2; utilization %.2f%%" \
  $instances $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $counts {
  puts $summary [format "Vt %-2s %6d instances, %.1f%%" $vt $count [expr {100.0 * $count / $instances}]]
}
puts $summary [format "worst setup slack %.1f ps, TNS %.1f ps; worst hold slack %.1f ps (both corners)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} $pins {
      lappend times [sta::time_sta_ui [dict get $by_corner $corner]]
    }
    puts $summary [format "%s at %s: register clock arrival %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [sta::time_sta_ui [dict get $means $corner]]]
  }
}
close $summary
puts [exec cat $report_dir/6_final_summary.rpt]
source $root/flow/scripts/port_registers.tcl
foreach corner $corners {
  report_port_register_spread core_clk $corner $port_register_limit
}

# static IR drop of the flow's own estimate, fed over the M9 straps
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021); these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow -error_file $report_dir/6_final_ir_VDD.rpt
analyze_power_grid -net VSS -corner slow -error_file $report_dir/6_final_ir_VSS.rpt
