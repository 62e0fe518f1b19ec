# Scan coverage: the flops on each chain, chain lengths and balance, and every flop left off with its
# reason; exits 1 when a chain cannot be traced or a flop is left off without a reason
source $::env(TGE_ROOT)/flow/scripts/load.tcl
set database [expr {[info exists ::env(TGE_CHECK_DB)] ? $::env(TGE_CHECK_DB) : "6_final.odb"}]
if {![file exists [file join $flow_dir $database]]} {
  puts "FAIL scan coverage: no [file join $flow_dir $database]"
  exit 1
}
read_db [file join $flow_dir $database]
set block [ord::get_db_block]

# Flops left off the chains on purpose, by register name (the instance name without its bit index and
# the cell suffix that synthesis gives it), with their reasons. Full scan leaves none off today.
set reasons {}

# registers from the Liberty: edge-triggered cells that are not memories
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend registers [sta::sta_to_db_inst $cell]
  }
}
set memories [llength [get_cells -quiet -filter "is_memory"]]
set latches [llength [all_registers -cells -level_sensitive]]

# ASAP7 Liberty marks no scan pins, so a scan flop is a register with the kit's SE and SI pins.
proc scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

set buffer_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates (a cell that passes
# its clock input to its output; its other pins are then enables)
proc clock_port {net} {
  global buffer_masters
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $buffer_masters [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] eq "CLK"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# A flop whose clock pin a TIELO holds low (an unused spare flop) holds nothing and is left off.
proc clock_tied_low {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [llength [[$clock getNet] getBTerms]]} {
    return 0
  }
  set driver [[$clock getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  return $name
}

# The scan inputs and scan_out ports that one net reaches through buffers and inverters
proc scan_loads {net} {
  global buffer_masters
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
        lappend flops $inst
      } elseif {[dict exists $buffer_masters [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

# chains, from each scan_in port bit
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
set problems {}
set on_chain {}
set chains {}
foreach port $scan_inputs {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      if {$ports ne [list "scan_out\[$index\]"]} {
        lappend problems "chain $index ends after [llength $flops] flops at '$ports', not scan_out\[$index\]"
      }
      break
    }
    if {[llength $next] > 1 || [llength $ports]} {
      lappend problems "chain $index forks after [llength $flops] flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain $flop]} {
      lappend problems "chain $index reaches [$flop getName] a second time"
      break
    }
    dict set on_chain $flop $index
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
  }
  lappend chains [list $index $flops [dict keys $clocks]]
}

# flops left off, with their reasons
set scan_flops 0
set unexplained 0
set tied_flops 0
set left_off {}
foreach inst $registers {
  set scan [scan_flop $inst]
  incr scan_flops $scan
  if {[dict exists $on_chain $inst]} {
    continue
  }
  set group [register_name [$inst getName]]
  set reason [expr {$scan ? "" : "no scan flop; "}]
  set found 0
  if {[clock_tied_low $inst]} {
    append reason "clock tied low, unused spare"
    incr tied_flops
    set found 1
  }
  foreach {patterns text} $reasons {
    foreach pattern $patterns {
      if {!$found && [string match $pattern $group]} {
        append reason $text
        set found 1
      }
    }
  }
  if {!$found} {
    append reason "NO REASON"
    incr unexplained
  }
  lappend left_off [format "  %-64s %-16s %s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $reason]
}

# synchronizer first stages on the chains and the flop that follows each
set first_stages {}
foreach chain $chains {
  lassign $chain index flops
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[string match */first_stage* [$flop getName]]} {
      set next [lindex $flops [expr {$position + 1}]]
      set following [expr {$next eq "" ? "scan_out" : [register_name [$next getName]]}]
      set unit [file dirname [register_name [$flop getName]]]
      lappend first_stages [format "  chain %d: %s, then %s" $index [register_name [$flop getName]] $following]
      # A first stage hands its bit to its own second stage alone, so that no chain ends on it.
      if {$following ni [list $unit/q $unit/rst_out_n]} {
        lappend problems "chain $index: synchronizer stage [register_name [$flop getName]] is followed by $following"
      }
    }
  }
}

set report_file [expr {[info exists ::env(TGE_REPORT)] ? $::env(TGE_REPORT) : "$flow_dir/reports/scan_coverage.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
set registers_count [llength $registers]
set chained [dict size $on_chain]
say "scan coverage of $database"
say [format "flops on chains: %d of %d (%.2f%%), scan flops %d" $chained $registers_count \
  [expr {$registers_count ? 100.0 * $chained / $registers_count : 0}] $scan_flops]
say "flops left off with their clock tied low by a TIELO: $tied_flops"
say "state elements that are not flops: $memories memory macros, $latches latches"
say "chain  clock      flops  first flop / last flop"
set lengths {}
foreach chain $chains {
  lassign $chain index flops clocks
  set length [llength $flops]
  dict lappend lengths [join $clocks] $length
  say [format "%5d  %-9s %6d  %s / %s" $index [join $clocks ,] $length \
    [expr {$length ? [string map {\\ {}} [[lindex $flops 0] getName]] : "-"}] \
    [expr {$length ? [string map {\\ {}} [[lindex $flops end] getName]] : "-"}]]
  if {[llength $clocks] > 1} {
    lappend problems "chain $index mixes the clocks $clocks"
  }
}
set longest 0
dict for {clock counts} $lengths {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set longest [expr {max($longest, $high)}]
  say "balance on $clock: [llength $counts] chains of $low to $high flops, spread [expr {$high - $low}]"
}
say [format "load or unload: %d shift cycles, %.2f us at 100 MHz" $longest [expr {$longest * 0.01}]]
say "synchronizer first stages on chains:"
foreach line $first_stages {
  say $line
}
say "flops left off the chains:"
if {![llength $left_off]} {
  say "  none"
}
foreach line $left_off {
  say $line
}
foreach problem $problems {
  say "problem: $problem"
}
close $report

if {$registers_count == 0 || [llength $chains] == 0 || [llength $problems] || $unexplained} {
  puts "FAIL scan coverage: $registers_count flops, [llength $chains] chains, [llength $problems] chain problems, $unexplained flops left off without a reason"
  exit 1
}
puts "PASS scan coverage: $chained of $registers_count flops on [llength $chains] chains, $tied_flops left off with their clock tied low"
