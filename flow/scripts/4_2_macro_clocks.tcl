# The macros' clock gates back on the core_clk tree: the banks with an early offset, the staging
# and pending-table macros near the registers' mean arrival
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
load_stage 4_1_clock_tree.odb $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# macro clock gates left open by the tree stage, by macro
set macros {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$gate findITerm CLK] getNet] ne "NULL"} {
      error "macro clocks: gate [$gate getName] of [$inst getName] is still on the tree"
    }
    dict lappend macros $inst $iterm
    dict lappend gates $inst $gate
  }
}
if {[dict size $macros] != 22} {
  error "macro clocks: [dict size $macros] macros with open clock gates, not 22"
}

# instances without repeats, in the order of their names
# A Tcl handle of an instance spells its memory address, so a list sorted by handles comes out in
# another order from run to run; names keep the order, and with it the layout, the same.
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# A macro clock pin is 25 fF, on which the wrapper's ICGx1 gives 384 ps of slew at SS; the
# largest gate gives 55 ps.
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
foreach gate [by_name [concat {*}[dict values $gates]]] {
  $gate swapMaster $gate_master
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree sources
# A net of the ungated core_clk tree: its driver is a tree buffer whose input comes from the
# core_clk port through buffers alone.
proc ungated_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [lindex [dict get $times core_clk] 1]]
}

set register_mean [mean_clock_arrival core_clk]
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[$output getSigType] ne "CLOCK" || [ungated_source $output] ne "core_clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $inst $output [arrival "[$inst getName]/Y"] $x $y]
}
puts [format "clock tree: register mean arrival %.1f ps, %d ungated tree nets" $register_mean [llength $taps]]

# macro clock gates back on the tree
# Each macro gets its own buffer beside its clock pin, feeding the macro's gates, from the tree
# net whose arrival plus that buffer, the gate and the wire comes nearest the register mean less
# the macro's offset. Each tree net feeds one macro at most, because a net stretched to several
# macros slows every register below it. The banks launch early into the unswizzle; staging and
# pending-table macros stay near the mean. A second pass chooses again with the delay that the
# first one measured. Where the nearest reach holds no free net within the tolerance of the
# target, the next one is tried.
proc choose_tap {pin_x pin_y target} {
  global taps used dbu macro_clock_reach macro_clock_wire_delay macro_clock_tolerance clock_wire_length \
    macro_clock_repeater_delay
  set best ""
  set best_cost 1e9
  foreach reach $macro_clock_reach {
    foreach tap $taps {
      lassign $tap tap_inst net time x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $reach || [dict exists $used [$net getName]]} {
        continue
      }
      # a tap beyond the longest clock wire drives the macro's buffer through a repeater
      set repeater [expr {$distance > $clock_wire_length ? $macro_clock_repeater_delay : 0.0}]
      set cost [expr {abs($time + $repeater + $macro_clock_wire_delay * $distance - $target) + $macro_clock_wire_delay * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best ne "" && $best_cost <= $macro_clock_tolerance} {
      break
    }
  }
  if {$best eq ""} {
    error [format "macro clocks: no free core_clk tree net within %.0f um of (%.3f, %.3f) um" [lindex $macro_clock_reach end] \
      [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  }
  dict set used [[lindex $best 1] getName] 1
  return $best
}

set used {}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set hung {}
dict for {inst iterms} $macros {
  set offset [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $bank_clock_offset : 0.0}]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap [choose_tap $pin_x $pin_y [expr {$register_mean - $offset - $macro_clock_buffer_delay - $macro_clock_gate_delay}]]

  set name "[string map {/ _ \\ {} [ {} ] {} . _} [$inst getName]]_clock"
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set buffered [odb::dbNet_create $block $name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 1]
  [$buffer findITerm Y] connect $buffered
  # gates beside the macro's clock pin and the buffer beyond them, on the channel side;
  # legalized below
  set pin_side [expr {$pin_x < [[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 ? -1 : 1}]
  foreach gate [by_name [dict get $gates $inst]] {
    [$gate findITerm CLK] connect $buffered
    $gate setLocation [expr {$pin_x + $pin_side * round(1.5 * $dbu)}] $pin_y
    $gate setPlacementStatus PLACED
  }
  $buffer setLocation [expr {$pin_x + $pin_side * round(3.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set hung $inst [list $buffer $tap $offset $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

set register_mean [mean_clock_arrival core_clk]
dict for {inst record} $hung {
  lassign $record buffer tap offset pin_x pin_y
  set pin "[$inst getName]/[[[lindex [dict get $macros $inst] 0] getMTerm] getName]"
  set delay [expr {[arrival $pin] - [lindex $tap 2]}]
  dict unset used [[lindex $tap 1] getName]
  set tap [choose_tap $pin_x $pin_y [expr {$register_mean - $offset - $delay}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $tap 1]
  dict set hung $inst [list $buffer $tap $offset $pin_x $pin_y]
}

# repeaters
# The tree builder buffers no wire longer than clock_wire_length after this stage, and a BUFx12
# tap 105 to 112 um from a macro's buffer gave 63 to 67 ps of slew at its input at TT against the
# limit of 60. So a tap beyond that length drives the macro's buffer through a repeater halfway.
set repeater_master [[ord::get_db] findMaster $macro_clock_repeater]
set repeaters 0
dict for {inst record} $hung {
  lassign $record buffer tap offset pin_x pin_y
  lassign [[lindex $tap 0] getLocation] tap_x tap_y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {double(abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)) / $dbu <= $clock_wire_length} {
    continue
  }
  set repeater [odb::dbInst_create $block $repeater_master "[$buffer getName]_repeater"]
  set repeated [odb::dbNet_create $block "[$buffer getName]_repeated"]
  $repeated setSigType CLOCK
  [$buffer findITerm A] disconnect
  [$repeater findITerm A] connect [lindex $tap 1]
  [$repeater findITerm Y] connect $repeated
  [$buffer findITerm A] connect $repeated
  $repeater setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
  $repeater setPlacementStatus PLACED
  incr repeaters
}
puts "macro clocks: $repeaters repeaters for taps beyond $clock_wire_length um"
global_connect
detailed_placement
estimate_parasitics -placement

set report [open $flow_dir/reports/macro_clocks.rpt w]
dict for {inst record} $hung {
  lassign $record buffer tap offset
  puts $report [format "%s from %s (%.1f ps), planned offset %.0f ps" [$inst getName] [[lindex $tap 1] getName] [lindex $tap 2] $offset]
}
close $report

# achieved offsets
set report [open $flow_dir/reports/macro_clocks.rpt a]
set register_mean [mean_clock_arrival core_clk]
puts $report [format "register mean arrival %.1f ps" $register_mean]
dict for {inst iterms} $macros {
  foreach iterm $iterms {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $report [format "%-50s arrival %6.1f ps, %6.1f ps before the register mean" $pin [arrival $pin] [expr {$register_mean - [arrival $pin]}]]
  }
}
close $report
puts [exec cat $flow_dir/reports/macro_clocks.rpt]
report_clock_skew
report_clock_latency -include_internal_latency

# Chains were stitched by place before the tree; neighbours now share a clock leaf where they can,
# so that hold repair does not buffer links between tree branches.
source $root/flow/scripts/scan_reorder.tcl

save_stage 4_2_macro_clocks.odb
