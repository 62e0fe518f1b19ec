# Scan chains stitched by location: seven on core_clk in horizontal bands, one on ring_clk
source $::env(TGE_ROOT)/flow/scripts/load.tcl
# after the spare cells where the layout has them (flow/scripts/3_1_spares.tcl)
set spares [expr {[info exists ::env(TGE_SPARES)] && $::env(TGE_SPARES)}]
load_stage [expr {$spares ? "3_1_spares.odb" : "3_1_global_place.odb"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The flop that the output of a first stage reaches, through at most two inverters or buffers
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "scan: no second stage behind [$flop getName]"
}

# A flop whose clock pin a TIELO holds low (an unused spare flop) is clocked by nothing and joins
# no chain. Once a fix clocks it, it is stitched like any other.
proc clock_tied_low {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# flops by clock
set flops {core_clk {} ring_clk {}}
set first_stages {}
set tied_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_tied_low $inst]} {
    incr tied_flops
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  if {[string match */first_stage* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Each synchronizer is stitched as one unit, first stage then second stage, so that the first
# stage's output reaches only its own second stage and no chain ends on a first stage.
set unit_of {}
foreach flop $first_stages {
  set second [second_stage $flop]
  dict set unit_of $flop [list $flop $second]
  dict set unit_of $second {}
}

proc units {insts} {
  global unit_of dbu
  set units {}
  foreach inst $insts {
    if {[dict exists $unit_of $inst]} {
      set members [dict get $unit_of $inst]
      if {![llength $members]} {
        continue
      }
    } else {
      set members [list $inst]
    }
    lassign [[lindex $members 0] getLocation] x y
    lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
  }
  return $units
}

# A serpentine through vertical strips, taken east or west, with the direction along the strip
# alternating from one strip to the next
proc serpentine {units direction} {
  global scan_strip_width
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set strip [expr {int(floor($x / $scan_strip_width))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    set rank [expr {$direction eq "east" ? $strip : -$strip}]
    lappend keyed [list $rank $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Units of one chain in order: east through the south half of its band, back west through the
# north half, so that the chain starts and ends at the west edge where its ports are.
proc chain_order {units} {
  set units [lsort -real -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set flops {}
  foreach unit [concat [serpentine [lrange $units 0 [expr {$half - 1}]] east] [serpentine [lrange $units $half end] west]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# core chains: bands of equal flop count from south to north
set core_units [lsort -real -index 1 [units [dict get $flops core_clk]]]
set core_count [llength [dict get $flops core_clk]]
set chains {}
set band {}
set taken 0
set chain 0
foreach unit $core_units {
  lappend band $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= ($chain + 1) * $core_count / $scan_core_chains && $chain < $scan_core_chains - 1} {
    lappend chains [chain_order $band]
    set band {}
    incr chain
  }
}
lappend chains [chain_order $band]
lappend chains [chain_order [units [dict get $flops ring_clk]]]

# stitching
# SDFH has only QN, so every flop inverts the shifted bit. scan_out keeps its output buffer; the
# tie cell that held it low goes.
proc output_net {flop} {
  global block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

file mkdir $flow_dir/reports
set index 0
set report [open $flow_dir/reports/scan_chains.rpt w]
foreach flops $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_net $scan_in
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous_net
    set previous_net [output_net $flop]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  foreach iterm [$tie_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$index < $scan_core_chains ? "core_clk" : "ring_clk"}]
  puts $report "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $report
puts "scan: $tied_flops flops with their clock tied low on no chain"

save_stage 3_2_scan_chains.odb
