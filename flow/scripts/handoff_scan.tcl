# Scan description for test generation, traced from the final database
source $::env(TGE_ROOT)/flow/scripts/load.tcl
read_db $::env(TGE_HANDOFF_DB)

set block [ord::get_db_block]
set output $::env(TGE_HANDOFF_SCAN)

# cell kinds
# Buffers and inverters come from the Liberty functions. Scan flops and clock gates are told by the
# kit's pin names: SI and SE on a flop, GCLK and SE on an integrated clock gate.
set kinds {}
proc kind {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [sta::find_liberty_cell $name]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell eq "NULL"} {
      set kind other
    } elseif {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } elseif {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      set kind gate
    } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      set kind scan
    } else {
      set kind other
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  error "handoff_scan: [$inst getName] has no $direction pin"
}

# Netlist names: the database escapes the brackets of flattened names.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# The source of a pin, back through buffers and inverters (and through a clock gate's clock input
# with through_gates): {port {} inversion}, or {instance master inversion} of the first other driver.
proc source_of {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set inversion 0
  while {1} {
    if {$net eq "NULL"} {
      return [list unconnected "" 0]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [plain [$port getName]] "" $inversion]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven "" 0]
    }
    set inst [$driver getInst]
    set kind [kind $inst]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      set inversion [expr {$inversion ^ ($kind eq "inverter")}]
      set net [[signal_pin $inst INPUT] getNet]
    } elseif {$kind eq "gate" && $through_gates} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [plain [$inst getName]] [[$inst getMaster] getName] $inversion]
    }
  }
}

# What a net reaches through buffers and inverters: scan inputs as {SI iterm inversion} and output
# ports as {port name inversion}. Other loads are the logic of the design and are passed over.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversion
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [plain [$port getName]] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq "buffer" || $kind eq "inverter"} {
        set next [[signal_pin $inst OUTPUT] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inversion ^ ($kind eq "inverter")}]]
        }
      } elseif {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversion]
      }
    }
  }
  return $found
}

# The TIELO that holds a flop's clock pin low (an unused spare flop), or ""
proc clock_tie {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# scan flops, those with their clock tied low kept apart, clock gates and macros
set flops {}
set tied_flops {}
set gates {}
set macros {}
foreach inst [$block getInsts] {
  switch [kind $inst] {
    scan {
      if {[clock_tie $inst] eq ""} {
        lappend flops $inst
      } else {
        lappend tied_flops $inst
      }
    }
    gate { lappend gates $inst }
    macro { lappend macros $inst }
  }
}
if {![llength $flops]} {
  error "handoff_scan: no scan flops in $::env(TGE_HANDOFF_DB)"
}

# scan enable
set enables {}
foreach flop [concat $flops $tied_flops] {
  lassign [source_of [$flop findITerm SE]] source master inversion
  dict incr enables [list $source $master $inversion]
}
if {[dict size $enables] != 1} {
  error "handoff_scan: the scan flops' SE pins have several sources: [dict keys $enables]"
}
lassign [lindex [dict keys $enables] 0] scan_enable master inversion
if {$master ne "" || $inversion} {
  error "handoff_scan: the scan flops' SE pins come from $scan_enable $master, inverted $inversion, not straight from a port"
}

# chains from their scan inputs
set chains {}
set chained {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set loads [scan_loads [$port getNet]]
  if {![llength $loads]} {
    continue
  }
  set scan_in [plain [$port getName]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
    error "handoff_scan: $scan_in reaches [llength $loads] scan inputs or ports"
  }
  set members {}
  lassign [lindex $loads 0] what flop inversion
  while {$what eq "flop"} {
    if {[dict exists $chained $flop]} {
      error "handoff_scan: [$flop getName] is reached twice, the second time from $scan_in"
    }
    dict set chained $flop 1
    lappend members [list $flop $inversion]
    set output_pin [$flop findITerm QN]
    set inverting 1
    if {$output_pin eq "NULL"} {
      set output_pin [$flop findITerm Q]
      set inverting 0
    }
    # A flop that also drives a functional output is followed to the next scan input. The last flop
    # of a chain can drive its own functional output too, so the chain ends on the port that has
    # the interface's scan_ prefix.
    set loads [scan_loads [$output_pin getNet]]
    set next_flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next_flops] == 0} {
      set next_flops [lsearch -all -inline -index 1 -glob $loads scan_*]
    }
    if {[llength $next_flops] != 1} {
      error "handoff_scan: [$flop getName] of the chain from $scan_in reaches [llength $loads] scan inputs or ports"
    }
    lassign [lindex $next_flops 0] what next step
    set inversion [expr {$inversion ^ $inverting ^ $step}]
    set flop $next
  }
  if {![regexp {\[(\d+)\]$} $scan_in -> index]} {
    error "handoff_scan: scan input $scan_in is not a bit of a bus"
  }
  lappend chains [list $index $scan_in $flop $inversion $members]
}
set chains [lsort -integer -index 0 $chains]

# clock of each chain
proc clock_of {flop} {
  lassign [source_of [$flop findITerm CLK] 1] clock master inversion
  if {$master ne ""} {
    error "handoff_scan: the clock of [$flop getName] comes from $clock ($master), not from a port"
  }
  return [list $clock [expr {$inversion ? "fall" : "rise"}]]
}

set clock_ports {}
foreach flop $flops {
  dict set clock_ports [lindex [clock_of $flop] 0] 1
}

set file [open $output w]
puts $file "# generated by make handoff: flow/scripts/handoff_scan.tcl from the final database"
puts $file "# tge scan description (format in doc/integration.rst, Scan description)"
puts $file "design tge"
puts $file "scan_enable $scan_enable"
puts $file "hold shift $scan_enable 1"
puts $file "hold capture $scan_enable 0"

foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  lassign [source_of [$gate findITerm SE]] source master inversion
  if {$master ne ""} {
    set source "$source:$master"
  }
  puts $file "clock_gate [plain [$gate getName]] [[$gate getMaster] getName] [lindex [clock_of $gate] 0] test_enable $source inverted $inversion"
}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set clocks {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [source_of $iterm 1] source master
      if {$master eq "" && [dict exists $clock_ports $source]} {
        lappend clocks $source
      }
    }
  }
  puts $file "macro [plain [$macro getName]] [[$macro getMaster] getName] [lsort -unique $clocks]"
}

set unchained 0
foreach flop $flops {
  if {![dict exists $chained $flop]} {
    puts $file "unchained [plain [$flop getName]] [[$flop getMaster] getName]"
    incr unchained
  }
}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tied_flops] {
  if {[dict exists $chained $flop]} {
    error "handoff_scan: [$flop getName] is on a chain with its clock tied low"
  }
  puts $file "clock_tied [plain [$flop getName]] [[$flop getMaster] getName] [plain [[clock_tie $flop] getName]]"
}

foreach chain $chains {
  lassign $chain index scan_in scan_out inversion members
  set clocks {}
  foreach member $members {
    dict incr clocks [clock_of [lindex $member 0]]
  }
  if {[dict size $clocks] != 1} {
    error "handoff_scan: the chain from $scan_in is clocked by [dict keys $clocks]"
  }
  lassign [lindex [dict keys $clocks] 0] clock edge
  puts $file "chain $index $scan_in $scan_out $clock $edge [llength $members] $inversion"
  set position 0
  foreach member $members {
    lassign $member flop polarity
    puts $file "cell $index $position [plain [$flop getName]] [[$flop getMaster] getName] $polarity"
    incr position
  }
  puts "handoff_scan: chain $index from $scan_in to $scan_out on $clock, [llength $members] flops"
}
close $file
puts "handoff_scan: [llength $chains] chains, [dict size $chained] of [llength $flops] scan flops ($unchained in no chain), [llength $tied_flops] scan flops with their clock tied low, [llength $gates] clock gates, [llength $macros] macros"
puts "handoff_scan: wrote $output"
