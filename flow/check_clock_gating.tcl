# Clock gating of every flop and macro clock pin; exits 1 when a clock pin cannot be traced or an
# ungated register or macro has no accepted reason
source $::env(TGE_ROOT)/flow/scripts/load.tcl
set database [expr {[info exists ::env(TGE_CHECK_DB)] ? $::env(TGE_CHECK_DB) : "6_final.odb"}]
if {![file exists [file join $flow_dir $database]]} {
  puts "FAIL clock gating: no [file join $flow_dir $database]"
  exit 1
}
if {[string match *.odb $database]} {
  read_db [file join $flow_dir $database]
} else {
  # a netlist alone: the platform's and the macros' abstracts, then the netlist
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach abstract [lsort [glob $flow_dir/macros/*.lef]] {
    read_lef $abstract
  }
  read_verilog [file join $flow_dir $database]
  link_design tge
}
set block [ord::get_db_block]

# Ungated registers by register name (the instance name without its bit index and the cell suffix
# that synthesis gives it), and macros by instance and master. An open entry names the cause of a miss
# and still fails, as does a group that no entry matches. An entry that matches nothing is reported.
set reasons {
  accepted "reset synchronizer, which must run while its domain is held in reset" {
    u_core_reset/* u_core_ring_reset/* u_fabric_reset/* u_ring_reset/*
  }
  accepted "synchronizer, which samples an asynchronous toggle in every cycle" {
    */*_synchronizer/first_stage */*_synchronizer/q
  }
  accepted "no enable in the RTL: loaded in every cycle" {
    u_gather/g_agen*.u_agen/buffer_valid u_gather/g_agen*.u_agen/req_valid u_gather/g_agen*.u_agen/walk_valid
    u_gather/g_agen*.u_agen/add_high u_gather/g_agen*.u_agen/add_low u_gather/g_agen*.u_agen/buffer_fresh
    u_gather/g_agen*.u_agen/phase_high u_gather/g_agen*.u_agen/phase_issue u_gather/g_agen*.u_agen/phase_low
    u_gather/g_agen*.u_agen/phase_select u_gather/g_agen*.u_agen/select_column u_gather/g_agen*.u_agen/select_pixel
    u_gather/g_agen*.u_agen/select_row u_gather/g_agen*.u_agen/select_sector u_gather/g_agen*.u_agen/select_tap
    u_gather/staged_left u_gather/staged_origin u_gather/staged_sequence u_gather/staged_top
    u_gather/u_descriptor/alloc_delayed u_gather/u_descriptor/alloc_delayed_slot u_gather/u_descriptor/local_rst_n
    u_gather/u_descriptor/continuable u_gather/u_descriptor/go_refused u_gather/u_descriptor/go_strobe
    u_gather/u_descriptor/launch u_gather/u_descriptor/lead_slot u_gather/u_descriptor/next_strobe
    u_gather/u_descriptor/outstanding u_gather/u_descriptor/queued u_gather/u_descriptor/reg_error
    u_gather/u_descriptor/reg_resp_valid u_gather/u_descriptor/release_flag u_gather/u_descriptor/request_pending
    u_gather/u_descriptor/running u_gather/u_descriptor/sh_done u_gather/u_descriptor/unallocated
    u_gather/u_descriptor/write_strobe
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/advance_high u_gather/u_descriptor/g_sequencer*.u_pixel_seq/pixel_valid
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/walking
    u_read_front/rd_bank_addr u_read_front/rd_bank_en u_read_front/replay_pending u_read_front/replay_valid
    u_read_front/sh_rd_data_valid u_read_front/sh_rd_ready u_read_front/skid_valid u_read_front/stage2_bank
    u_read_front/stage2_last u_read_front/stage2_served u_read_front/stage3_last u_read_front/stage3_select_hi
    u_read_front/stage3_served_hi
    u_reg_bridge/access_done u_reg_bridge/access_error u_reg_bridge/held_write u_reg_bridge/reg_valid
    u_reg_bridge/reg_write u_reg_bridge/request_busy u_reg_bridge/request_seen u_reg_bridge/request_toggle
    u_reg_bridge/response_error u_reg_bridge/response_seen u_reg_bridge/response_toggle u_reg_bridge/waiting
    u_ring_node/access_valid u_ring_node/link_in/link_ack u_ring_node/link_in/receive_valid
    u_ring_node/link_out/link_req u_ring_node/link_out/settling
    u_write_path/u_arbiter/candidate_tag u_write_path/u_arbiter/candidate_valid u_write_path/u_arbiter/granted
    u_write_path/u_arbiter/stage_valid u_write_path/u_arbiter/tag_free
    u_write_path/u_arbiter/tags_clear u_write_path/u_arrival/return_kept u_write_path/u_arrival/write_pointer
    u_write_path/u_sched/done_slot u_write_path/u_sched/done_tag u_write_path/u_sched/done_valid
    u_write_path/u_sched/read_tag u_write_path/u_sched/read_valid u_write_path/u_sched/release_tag
    u_write_path/u_sched/release_valid u_write_path/u_sched/wr_valid u_write_path/u_sched/both_full
    u_write_path/u_skid/head_valid u_write_path/u_skid/offer_empty u_write_path/u_skid/tail_valid
    u_write_path/u_tracker/accepted u_write_path/u_tracker/accepted_tag u_write_path/u_tracker/bulk_count
    u_write_path/u_tracker/bulk_part u_write_path/u_tracker/fab_ret_credit u_write_path/u_tracker/in_fabric
    u_write_path/u_tracker/owed u_write_path/u_tracker/return_write u_write_path/u_tracker/return_tag
    u_write_path/u_tracker/staged u_write_path/u_tracker/stg_wdata u_write_path/u_tracker/tag_blocked
    u_write_path/u_tracker/core_in_reset u_write_path/u_tracker/dropped u_write_path/u_tracker/skid_tag
    u_write_path/u_tracker/skid_valid
  }
  accepted "enable shared by fewer flops than the four that synthesis gates (TGE_CLOCK_GATE_MIN_FLOPS)" {
    u_gather/g_agen*.u_agen/carry u_gather/u_descriptor/g_sequencer*.u_pixel_seq/carry
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/advance
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/advance_held u_gather/u_descriptor/g_sequencer*.u_pixel_seq/final_add
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/setup_carry u_gather/g_agen*.u_agen/buffer_slot
    u_write_path/u_pending/read_high
  }
  accepted "enable, with its synchronous reset folded in by synthesis, shared by fewer flops than the four that synthesis gates (TGE_CLOCK_GATE_MIN_FLOPS)" {
    u_gather/g_agen*.u_agen/phase u_gather/g_agen*.u_agen/step
    u_gather/u_descriptor/g_sequencer*.u_pixel_seq/setup_phase u_gather/u_descriptor/g_sequencer*.u_pixel_seq/state
    u_gather/u_descriptor/turn
    u_ring_node/byte_index u_ring_node/link_out/settle_count u_ring_node/packet u_ring_node/send_valid
    u_ring_node/state
  }
  accepted "read-address register of a register array, which memory inference (memory_dff) takes from the register that addresses the array and builds again, unnamed, loaded in every cycle with that register's next value: entry\[next_pointer\] in the arrival queue (6 flops; the synthesis log of the module alone reads 'Extracted addr FF from read port 0 of tge_arrival_queue.entry', and on the synthesized netlist of release 1.0 their data inputs read only next_pointer, count, out_pop and rst_n) and packet\[byte_index\] in the ring node (3 flops whose data inputs a SAT proof on the synthesized netlist finds equal to those of byte_index\[0..2\])" {
    u_write_path/u_arrival/_*_ u_ring_node/_*_
  }
  open "macro clock pin with no clock gate in its wrapper" {
    {* (fakeram_*)} {* (fakeregfile_*)}
  }
}

# Cells found by their Liberty: a clock gate passes a clock pin to an output through a combinational
# arc and checks an enable against that clock; a sink is any other cell with a clock pin.
proc clock_gate_pin {lib_cell} {
  set clock ""
  set checks 0
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {![get_property [$arc_set from] is_clock]} {
      continue
    }
    switch [$arc_set role] {
      combinational { set clock [[$arc_set from] name] }
      setup { set checks 1 }
    }
  }
  return [expr {$checks ? $clock : ""}]
}

# masters by kind: buffers, clock gates with their clock pin, and sinks with their clock pins
set buffer_masters {}
set gate_masters {}
set sink_masters {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  set clock_pins {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set buffer_masters $name 1
  } elseif {[clock_gate_pin $lib_cell] ne ""} {
    dict set gate_masters $name [clock_gate_pin $lib_cell]
  } elseif {[llength $clock_pins]} {
    dict set sink_masters $name [list [get_property $lib_cell is_memory] $clock_pins]
  }
}

# The clock source of a net: the clock gates passed and the port reached, through buffers and
# inverters; "" for a port when the path meets other logic or nothing.
proc trace_clock {net} {
  global gate_masters buffer_masters
  set gates {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $buffer_masters $master]} {
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } elseif {[dict exists $gate_masters $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm [dict get $gate_masters $master]] getNet]
    } else {
      return [list "" $gates]
    }
  }
  if {$net eq "NULL"} {
    return [list "" $gates]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gates]
}

proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

# sinks
set flops 0
set gated_flops 0
set macro_pins 0
set gated_macro_pins 0
set untraced {}
set ungated {}
set by_clock {}
set tied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sink_masters $master]} {
    continue
  }
  lassign [dict get $sink_masters $master] memory pin_names
  foreach pin_name $pin_names {
    # A flop whose clock pin a TIELO holds low (an unused spare flop) has no clock to gate.
    set net [[$inst findITerm $pin_name] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {!$memory && $driver ne "NULL" && ![llength [$net getBTerms]] \
        && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend tied "[string map {\\ {}} [$inst getName]]/$pin_name"
      continue
    }
    lassign [trace_clock $net] port gates
    if {$port eq ""} {
      lappend untraced "[$inst getName]/$pin_name"
      continue
    }
    set gated [expr {[llength $gates] > 0}]
    dict incr by_clock "$port [expr {$memory ? "macro clock pins" : "flops"}] [expr {$gated ? "gated" : "ungated"}]"
    if {$memory} {
      incr macro_pins
      incr gated_macro_pins $gated
      if {!$gated} {
        dict lappend ungated "[string map {\\ {}} [$inst getName]] ($master)" "$pin_name on $port"
      }
    } else {
      incr flops
      incr gated_flops $gated
      if {!$gated} {
        dict lappend ungated [register_name [$inst getName]] $port
      }
    }
  }
}

# ungated groups with their reasons
set used {}
set by_kind {}
set open_groups 0
set unexplained 0
set lines {}
dict for {group pins} $ungated {
  set kind ""
  set reason "no reason recorded"
  foreach {entry_kind text patterns} $reasons {
    foreach pattern $patterns {
      if {$kind eq "" && [string match $pattern $group]} {
        set kind $entry_kind
        set reason $text
        dict set used $text 1
      }
    }
  }
  switch $kind {
    accepted {}
    open { incr open_groups }
    default { incr unexplained }
  }
  set label [expr {$kind eq "" ? "NONE" : [string toupper $kind]}]
  dict incr by_kind "$label [expr {[string match {* (*)} $group] ? "macro clock pins" : "flops"}]" [llength $pins]
  lappend lines [format "  %-8s %-56s %5d %-9s %s" $label $group [llength $pins] [lindex $pins 0] $reason]
}

set report_file $flow_dir/reports/clock_gating.rpt
if {[info exists ::env(TGE_REPORT)]} {
  set report_file $::env(TGE_REPORT)
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc share {part whole} {
  return [expr {$whole ? [format "%.1f%%" [expr {100.0 * $part / $whole}]] : "none"}]
}
say "clock gating of $database"
say "flops behind a clock gate: $gated_flops of $flops ([share $gated_flops $flops])"
say "macro clock pins behind a clock gate: $gated_macro_pins of $macro_pins ([share $gated_macro_pins $macro_pins])"
say "flops left out with their clock tied low by a TIELO (clock tied low, unused spare): [llength $tied]"
say "clock gates: [llength [lsearch -all -inline [lmap inst [$block getInsts] {dict exists $gate_masters [[$inst getMaster] getName]}] 1]]"
say "by clock:"
foreach key [lsort [dict keys $by_clock]] {
  say "  $key: [dict get $by_clock $key]"
}
say "ungated by kind:"
foreach key [lsort [dict keys $by_kind]] {
  say "  $key: [dict get $by_kind $key]"
}
say "ungated groups (kind, register or macro, clock pins, clock, reason):"
foreach line $lines {
  say $line
}
foreach {kind text patterns} $reasons {
  if {![dict exists $used $text]} {
    say "note: no ungated register matches the reason '$text'"
  }
}
foreach pin $untraced {
  say "untraced clock pin: $pin"
}
if {[llength $tied]} {
  puts $report "clock pins tied low (clock tied low, unused spare):"
  foreach pin $tied {
    puts $report "  $pin"
  }
}
close $report

if {$flops == 0 || [llength $untraced] || $open_groups || $unexplained} {
  puts "FAIL clock gating: $flops flops, [llength $untraced] clock pins not traced to a port, $open_groups open ungated groups, $unexplained ungated groups without a reason"
  exit 1
}
puts "PASS clock gating: every ungated group has an accepted reason, [llength $tied] flops with their clock tied low left out"
