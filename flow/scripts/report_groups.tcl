# Worst setup and hold path of each group of the design, for the run records: one corner a session
# (TGE_CORNERS), on the database TGE_GROUPS_DB with its SPEF TGE_GROUPS_SPEF (placement estimates
# when that is empty), under the func SDC TGE_GROUPS_SDC of either grade. Writes
# reports/groups_CORNER.rpt; stops when a group matches no endpoint.
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
if {[llength $corners] != 1} {
  error "report groups: one corner a session, not '$corners'"
}
load_stage $::env(TGE_GROUPS_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A placed database before the tree is timed with ideal clocks (TGE_GROUPS_IDEAL=1).
set ideal [expr {[info exists ::env(TGE_GROUPS_IDEAL)] && $::env(TGE_GROUPS_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $root/flow/constraints/$::env(TGE_GROUPS_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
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
  "descriptor and pixel sequencer" {u_gather/u_descriptor/*} {}
  "generators and stride loop" {u_gather/g_agen* u_gather/staged_*} {}
  "pending table, staging and write scheduler" {u_write_path/u_pending/* u_write_path/u_staging/* u_write_path/u_sched/* u_write_path/u_arbiter/*} {}
  "ring node, register bridge and crossings" {u_ring_node/* u_reg_bridge/* u_core_reset/* u_ring_reset/* u_core_ring_reset/* u_fabric_reset/*} {ring_out_*}
}

# Scan inputs and enables are left out: in func they are held by case analysis, and the shift mode's
# paths are another mode's. The enables of the clock gates are endpoints too (gating checks).
set endpoints {}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] $gate_enables] {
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
set path_report $flow_dir/reports/groups_${corner}_paths.rpt
close [open $path_report w]
puts $report "worst paths by group at $corner, $source parasitics, func ($::env(TGE_GROUPS_SDC)), from $::env(TGE_GROUPS_DB)"
puts $report [format "%-44s %5s %9s %9s %10s  %s" group check "slack ps" "failing" "TNS ps" "startpoint -> endpoint"]
# Register endpoints that no group names are reported as a group of their own, so that a new
# register of a unit outside its group's patterns is still seen.
set named {}
foreach {name cell_patterns port_patterns} $groups {
  lappend named {*}$cell_patterns
}
set others {}
foreach item $endpoints {
  lassign $item pin_name pin
  set found 0
  foreach pattern $named {
    if {[string match $pattern $pin_name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend others [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]
  }
}
puts "report groups: [llength $others] register endpoints in no group"

set groups [concat [list "whole design" * *] $groups]
if {[llength $others] > 0} {
  lappend groups "in no group" $others {}
}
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
    set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"

    # failing endpoints of the group, one path each; a new search frees the paths of the last one
    set failing [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach failing_path $failing {
      set total [expr {$total + [get_property $failing_path slack]}]
    }
    puts $report [format "%-44s %5s %9.1f %9d %10.1f  %s" $name $check $slack [llength $failing] $total $ends]

    # the group's three worst setup paths in full, with the clock paths, for the run records
    if {$check eq "setup" && $name ne "whole design"} {
      set worst [find_timing_paths -to $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
      set endpoints_worst {}
      foreach worst_path $worst {
        lappend endpoints_worst [get_property $worst_path endpoint]
      }
      foreach endpoint $endpoints_worst {
        set paths_file [open $path_report a]
        puts $paths_file "=== $name"
        close $paths_file
        report_checks -to $endpoint -path_delay max -format full_clock_expanded -fields {fanout slew cap} -digits 1 >> $path_report
      }
    }
  }
}
close $report
puts [exec cat $flow_dir/reports/groups_$corner.rpt]
