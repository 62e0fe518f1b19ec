# Worst setup and hold path of each group of the design, for the run records: one corner a session
# (TGE_CORNERS), on the database TGE_GROUPS_DB with its SPEF TGE_GROUPS_SPEF (placement estimates
# when that is empty). Writes reports/groups_CORNER.rpt; stops when a group matches no endpoint.
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
if {[llength $corners] != 1} {
  error "report groups: one corner a session, not '$corners'"
}
load_stage $::env(TGE_GROUPS_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set ::clock_tree_built 1
read_sdc $root/flow/constraints/tge_func.sdc
set_propagated_clock [all_clocks]
if {$::env(TGE_GROUPS_SPEF) ne ""} {
  read_spef $::env(TGE_GROUPS_SPEF)
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Groups by endpoint: register data pins and macro inputs whose instance name matches, and output
# ports. A path belongs to the group of its endpoint.
set groups {
  "read path (banks, unswizzle, sh_rd_data)" {u_read_front/* u_bank_array/*} {sh_*}
  "fabric request and return" {u_write_path/u_skid/* u_write_path/u_tracker/* u_write_path/u_arrival/*} {fab_*}
  "generators and stride loop" {u_gather/*} {}
  "pending table, staging and write scheduler" {u_write_path/u_pending/* u_write_path/u_staging/* u_write_path/u_sched/* u_write_path/u_arbiter/*} {}
  "ring node, register bridge and crossings" {u_ring_node/* u_reg_bridge/* u_core_reset/* u_ring_reset/* u_core_ring_reset/* u_fabric_reset/*} {ring_out_*}
}

# Scan inputs and enables are left out: in func they are held by case analysis, and the shift mode's
# paths are another mode's.
set endpoints {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]] {
  set name [get_full_name $pin]
  if {[get_property $pin is_clock] || [regexp {/(SI|SE)$} $name]} {
    continue
  }
  lappend endpoints [list $name $pin]
}

proc group_pins {cell_patterns port_patterns} {
  global endpoints
  set pins {}
  foreach item $endpoints {
    lassign $item name pin
    foreach pattern $cell_patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern -filter "direction == output"] {
      lappend pins $port
    }
  }
  return $pins
}

set corner $corners
set report [open $flow_dir/reports/groups_$corner.rpt w]
puts $report "worst paths by group at $corner, $source parasitics, func, from $::env(TGE_GROUPS_DB)"
puts $report [format "%-44s %5s %9s  %s" group check "slack ps" "startpoint -> endpoint"]
set groups [concat [list "whole design" * *] $groups]
foreach {name cell_patterns port_patterns} $groups {
  set pins [group_pins $cell_patterns $port_patterns]
  if {[llength $pins] == 0} {
    error "report groups: no endpoint in group '$name'"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report [format "%-44s %5s %9s  %s" $name $check "-" "no constrained path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "%-44s %5s %9.1f  %s -> %s" $name $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts [exec cat $flow_dir/reports/groups_$corner.rpt]
