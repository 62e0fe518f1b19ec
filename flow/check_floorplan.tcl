# Holds the placed design and the flow settings to the floorplan and scan targets; exits 1 on any miss
set root $::env(TGE_ROOT)
set flow_dir $::env(TGE_FLOW_DIR)
set database [expr {[info exists ::env(TGE_CHECK_DB)] ? $::env(TGE_CHECK_DB) : "3_place.odb"}]
source $root/flow/settings.tcl
read_db $flow_dir/$database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The outline is frozen, so the utilization at the floorplan follows the netlist: up to the limit of
# flow/settings.tcl as it grows, and down to this floor as it shrinks. The clock gating of registers
# with a reset over their enable (flow/scripts/reset_enable_map.v) took 1.4% of the cell area out
# after freeze (47.34%); below the floor the outline would be worth a new look.
set floorplan_utilization_floor 0.46

# settings against the targets
result settings/utilization [expr {$floorplan_utilization == 0.48}] "floorplan utilization $floorplan_utilization"
result settings/aspect [expr {$floorplan_aspect_ratio == 1.4}] "aspect ratio $floorplan_aspect_ratio"
result settings/signal_layers [expr {$signal_layers eq {M2 M7}}] "signals on [join $signal_layers -]"
result settings/power_layers [expr {"M8" in $power_layers && "M9" in $power_layers}] "power on $power_layers"
result settings/scan [expr {$scan_core_chains == 7}] "$scan_core_chains chains on core_clk and one on ring_clk"
result settings/reservation [expr {$reserved_layer eq "M7" && 3 * $reserved_tracks == $reserved_period_tracks}] \
  "$reserved_tracks of every $reserved_period_tracks $reserved_layer tracks reserved"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
result outline/aspect [expr {abs($aspect - $floorplan_aspect_ratio) < 0.01 * $floorplan_aspect_ratio}] [format "die %.3f x %.3f um, %.4f:1" $die_width $die_height $aspect]
result outline/frozen [expr {abs($die_width - $frozen_die_width) < 0.001 && abs($die_height - $frozen_die_height) < 0.001}] \
  [format "die %.3f x %.3f um against the frozen %.3f x %.3f um" $die_width $die_height $frozen_die_width $frozen_die_height]

set property [odb::dbDoubleProperty_find $block tge_floorplan_area_um2]
if {$property eq "NULL"} {
  result outline/utilization 0 "the database does not record the area that the floorplan was sized for"
} else {
  set sized [expr {[$property getValue] / $core_area}]
  result outline/utilization [expr {$sized >= $floorplan_utilization_floor && $sized <= $floorplan_utilization_limit}] \
    [format "cells and macros at the floorplan %.2f%% of the frozen core (%.0f%% to %.0f%%)" [expr {100 * $sized}] \
    [expr {100 * $floorplan_utilization_floor}] [expr {100 * $floorplan_utilization_limit}]]
}

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Filler cells of a finished layout take no part in the utilization.
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set placed_utilization [expr {$cell_area / $core_area}]
result placement/utilization [expr {$placed_utilization >= $floorplan_utilization_floor && $placed_utilization <= 0.60}] \
  [format "%.2f%% of the core after placement (at most 60%%)" [expr {100 * $placed_utilization}]]

# keep-outs
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach cell $cells {
    if {[overlaps $keepout $cell]} {
      incr intruders
    }
  }
}
result keepout/halo [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo_x x $macro_halo_y um"

set row_gap_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([um [expr {[$box yMax] - [$box yMin]}]] - $macro_row_gap) < 0.5} {
    incr row_gap_blockages
  }
}
result keepout/row_gap [expr {$row_gap_blockages == 1}] "$row_gap_blockages soft blockage over the gap between the macro rows"

# taps
# The power stage records where tapcell put every tap; a tap that a later placement moved, or
# one left movable, fails.
set recorded [odb::dbStringProperty_find $block tge_tap_positions]
if {$recorded eq "NULL"} {
  result taps/fixed 0 "no tap positions recorded by the power stage"
} else {
  set expected {}
  foreach {name x y} [$recorded getValue] {
    dict set expected $name [list $x $y]
  }
  set moved {}
  set movable 0
  set taps 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    incr taps
    if {[$inst getPlacementStatus] ne "FIRM"} {
      incr movable
    }
    if {![dict exists $expected [$inst getName]] || [dict get $expected [$inst getName]] ne [$inst getLocation]} {
      lappend moved [$inst getName]
    }
  }
  result taps/fixed [expr {$taps == [dict size $expected] && $movable == 0 && [llength $moved] == 0}] \
    "$taps taps ([dict size $expected] recorded), $movable not fixed, [llength $moved] moved [lrange $moved 0 4]"
}

# ring fence
set fence [$block findRegion ring_fence]
if {$fence eq "NULL"} {
  result fence/ring 0 "no ring fence"
} else {
  set box [lindex [$fence getBoundaries] 0]
  set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set members 0
  set outside 0
  foreach group [$fence getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set ring_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^(u_ring_node|u_reg_bridge|u_ring_reset)/} [$inst getName]]} {
      incr ring_cells
    }
  }
  result fence/ring [expr {$members > 0 && $outside == 0 && [um [$box xMax]] <= [um [$core xMin]] + $west_strip_width}] \
    [format "%d of %d ring cells in the fence, %d outside it; fence %.1f-%.1f x %.1f-%.1f um" $members $ring_cells $outside \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# macros
set die_middle [expr {[$die xMin] + [$die dx] / 2}]
set banks {}
set staging {}
set pending {}
foreach inst $macros {
  set box [$inst getBBox]
  set record [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getName]]
  # Repair buffers rename the nets, so the placed macros are told apart by their RTL instance names.
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[regexp {g_bank\\?\[(\d)\\?\]\.u_(lo|hi)/} $name -> bank half]} {
        dict set banks $bank [expr {$half eq "hi"}] $record
      }
    }
    fakeregfile_64x64 {
      if {[regexp {g_slice\\?\[(\d)\\?\]} $name -> slice]} {
        dict set staging $slice $record
      }
    }
    fakeregfile_32x46 { lappend pending $record }
  }
}
set bank_macros 0
dict for {bank halves} $banks {
  incr bank_macros [dict size $halves]
}
result macros/count [expr {$bank_macros == 16 && [dict size $staging] == 4 && [llength $pending] == 2}] \
  "$bank_macros bank, [dict size $staging] staging and [llength $pending] pending-table macros found by name"
if {$bank_macros != 16 || [dict size $staging] != 4} {
  puts "check_floorplan: cannot judge the macro placement"
  exit 1
}

set misplaced {}
set bank_rows_bottom 1e18
foreach half {0 1} {
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set columns {}
    foreach bank $row {
      lassign [dict get $banks $bank $half] x0 y0 x1 y1 orient name
      set bank_rows_bottom [expr {min($bank_rows_bottom, $y0)}]
      if {($half == 0) != ($x1 <= $die_middle)} {
        lappend misplaced "bank $bank [expr {$half ? "hi" : "lo"}] in the wrong half"
      }
      lappend columns [list $x0 $bank $orient $y0]
    }
    set order {}
    set orients {}
    set bottoms {}
    foreach column [lsort -integer -index 0 $columns] {
      lappend order [lindex $column 1]
      lappend orients [lindex $column 2]
      lappend bottoms [lindex $column 3]
    }
    if {$order ne $row} {
      lappend misplaced "half $half row from the west is $order, not $row"
    }
    if {$orients ne {R180 MX R180 MX}} {
      lappend misplaced "half $half banks $row face $orients, not R180 MX R180 MX"
    }
    if {[llength [lsort -unique $bottoms]] != 1} {
      lappend misplaced "half $half banks $row are not in one row"
    }
  }
  set north [lindex [dict get $banks 0 $half] 1]
  set south [lindex [dict get $banks 4 $half] 1]
  if {$north <= $south} {
    lappend misplaced "half $half: banks 0-3 are not north of banks 4-7"
  }
}
foreach slice {0 1 2 3} {
  lassign [dict get $staging $slice] x0 y0 x1 y1 orient
  if {($slice % 2 == 0) != ($x1 <= $die_middle)} {
    lappend misplaced "staging slice $slice in the wrong half"
  }
  if {$y1 > $bank_rows_bottom} {
    lappend misplaced "staging slice $slice is not under the banks"
  }
  set expected [expr {$slice < 2 ? "R180" : "MX"}]
  if {$orient ne $expected} {
    lappend misplaced "staging slice $slice is $orient, not $expected"
  }
}
foreach record $pending {
  lassign $record x0 y0 x1 y1 orient
  if {abs(($x0 + $x1) / 2 - $die_middle) > 20 * $dbu || $y1 > $bank_rows_bottom || $orient ni {R180 MX}} {
    lappend misplaced "pending-table macro [lindex $record 5] is not a facing pair at the south middle"
  }
}
result macros/placement [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join $misplaced "; "] : "banks, staging and pending table as planned"}]

# pins
set expected {}
set file [open $root/$pin_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge layer place name
  dict lappend expected $edge [list $place $name $layer]
}
close $file
set actual {north {} south {} west {} east {}}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set name [$bterm getName]
  if {[$box yMax] == [$die yMax]} {
    dict lappend actual north [list [$box xMin] $name [$layer getName]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend actual south [list [$box xMin] $name [$layer getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend actual west [list [$box yMin] $name [$layer getName]]
  } else {
    dict lappend actual east [list [$box xMin] $name [$layer getName]]
  }
}
foreach edge {north south west} prefixes {{sh_} {fab_} {ring_ core_ scan_ fab_rst_n}} {
  set planned {}
  foreach pin [lsort -real -index 0 [dict get $expected $edge]] {
    lappend planned [lindex $pin 1]
  }
  set placed {}
  set layers {}
  foreach pin [lsort -integer -index 0 [dict get $actual $edge]] {
    lappend placed [lindex $pin 1]
    lappend layers [lindex $pin 2]
  }
  set layer [lindex [lindex [dict get $expected $edge] 0] 2]
  result pins/$edge/order [expr {$placed eq $planned}] "[llength $placed] pins placed, [llength $planned] in $pin_file"
  result pins/$edge/layer [expr {[lsort -unique $layers] eq $layer}] "layers [lsort -unique $layers]"
  set strangers {}
  foreach name $placed {
    set known 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name] || $name eq "ring_clk"} {
        set known 1
      }
    }
    if {!$known} {
      lappend strangers $name
    }
  }
  result pins/$edge/side [expr {[llength $strangers] == 0}] "ports of other groups: [llength $strangers] [lrange $strangers 0 4]"
}
result pins/east [expr {[llength [dict get $actual east]] == 0}] "[llength [dict get $actual east]] pins on the east edge"

# The north edge must carry bit k of all eight lanes together, bits 0-63 west of the request pins
# and 64-127 east of them, whatever the pin file says.
set data_order {}
set request_seen 0
set split_ok 1
foreach pin [lsort -integer -index 0 [dict get $actual north]] {
  set name [lindex $pin 1]
  if {[regexp {^sh_rd_data\[(\d+)\]$} $name -> bit]} {
    lappend data_order [list [expr {$bit % 128}] [expr {$bit / 128}]]
    if {($bit % 128 < 64) == $request_seen} {
      set split_ok 0
    }
  } else {
    set request_seen 1
  }
}
result pins/north/bit_major [expr {$data_order eq [lsort -integer -index 0 [lsort -integer -index 1 $data_order]] && [llength $data_order] == 1024 && $split_ok}] \
  "read data in bit-major order, bits 0-63 west and 64-127 east of the request pins"

# routing layers
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_pins
      }
    }
  }
}
result layers/signal_pins [expr {$high_pins == 0}] "$high_pins signal pins above [lindex $signal_layers 1]"

# M7 reservation
set m7 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set covered 0
set next 0
foreach track $tracks {
  while {$next < [llength $stripes] && [lindex $stripes $next 1] < $track + $half_width} {
    incr next
  }
  if {$next < [llength $stripes] && [lindex $stripes $next 0] <= $track - $half_width} {
    incr covered
  }
}
set share [expr {double($covered) / [llength $tracks]}]
set full_height 1
set pitches {}
foreach stripe $stripes {
  if {[lindex $stripe 2] > [$die yMin] || [lindex $stripe 3] < [$die yMax]} {
    set full_height 0
  }
}
for {set index 1} {$index < [llength $stripes]} {incr index} {
  lappend pitches [expr {[lindex $stripes $index 0] - [lindex $stripes [expr {$index - 1}] 0]}]
}
set period [expr {[lindex $tracks $reserved_period_tracks] - [lindex $tracks 0]}]
set first_left [expr {[llength $stripes] ? [lindex $stripes 0 0] : -1}]
set last_left [expr {[llength $stripes] ? [lindex $stripes end 0] : -1}]
result reservation/extent [expr {$first_left == [lindex $tracks 0] - $half_width && [$die xMax] - $last_left <= $period}] \
  "stripes from [um $first_left] to [um $last_left] um on a die [um [$die xMax]] um wide, one every [um $period] um"
result reservation/share [expr {abs($share - 1.0 / 3) < 0.01}] [format "%d of %d %s tracks blocked (%.2f%%)" $covered [llength $tracks] $reserved_layer [expr {100 * $share}]]
result reservation/spacing [expr {[llength [lsort -unique $pitches]] == 1 && $full_height}] \
  "[llength $stripes] stripes, pitches [lsort -unique $pitches] dbu, each over the whole die height: $full_height"

set blocked_power 0
set m7_power 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # A via counts by its whole outline when M7 is one of its layers.
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
      }
      if {!$on_m7} {
        continue
      }
      incr m7_power
      foreach stripe $stripes {
        if {[$sbox xMin] < [lindex $stripe 1] + [$m7 getSpacing] && [lindex $stripe 0] - [$m7 getSpacing] < [$sbox xMax]} {
          incr blocked_power
        }
      }
    }
  }
}
result reservation/power [expr {$blocked_power == 0}] "$blocked_power of $m7_power supply shapes on $reserved_layer within spacing of a reserved stripe"

# scan
# The scan enable may reach a flop through repair buffers, never through other logic.
proc from_scan_enable {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "scan_en"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
  }
  return 0
}
set plain_flops 0
set scan_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain_flops
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    incr scan_flops [string match SDFH* $master]
    if {![from_scan_enable [$inst findITerm SE]]} {
      incr loose_enables
    }
  }
}
result scan/flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"
result scan/enable [expr {$loose_enables == 0}] "$loose_enables scan flops or clock gates whose test enable does not come from scan_en"

# chains
# Each chain is traced from its scan_in port through buffers to the scan input of its first flop,
# from flop to flop, and on to its scan_out port.
proc clock_source {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

proc scan_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set all_flops $inst 0
  }
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $scan_core_chains + 1} {incr chain} {
  set expected_clock [expr {$chain < $scan_core_chains ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_loads $net] inputs ports
    set scan_ports [lsearch -all -inline $ports scan_out*]
    if {[llength $inputs] == 0} {
      if {$scan_ports ne [list "scan_out\[$chain\]"]} {
        lappend chain_problems "chain $chain ends after [llength $flops] flops at '$scan_ports', not scan_out\[$chain\]"
      }
      break
    }
    if {[llength $scan_ports]} {
      lappend chain_problems "chain $chain reaches $scan_ports after [llength $flops] flops and goes on"
    }
    if {[llength $inputs] > 1} {
      lappend chain_problems "chain $chain forks after [llength $flops] flops"
      break
    }
    set flop [lindex $inputs 0]
    if {![dict exists $all_flops $flop] || [dict get $all_flops $flop]} {
      lappend chain_problems "chain $chain reaches [$flop getName] twice"
      break
    }
    dict set all_flops $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_source [[$flop findITerm CLK] getNet]]
  }
  if {[dict keys $clocks] ne [list $expected_clock]} {
    lappend chain_problems "chain $chain is clocked by [dict keys $clocks], not $expected_clock alone"
  }
  # A first stage must hand its bit to its own second stage and nothing else.
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {![string match */first_stage* [$flop getName]]} {
      continue
    }
    set next [lindex $flops [expr {$index + 1}]]
    set second [string map {first_stage$_DFF_P_ q$_DFF_P_} [$flop getName]]
    set reset_second [string map {first_stage$_DFF_P_ rst_out_n$_DFF_P_} [$flop getName]]
    if {$next eq "" || [$next getName] ni [list $second $reset_second]} {
      lappend chain_problems "chain $chain: synchronizer stage [$flop getName] is followed by [expr {$next eq "" ? "the scan_out port" : [$next getName]}]"
    }
  }
  lappend lengths [llength $flops]
}

# A flop whose clock pin a TIELO holds low (an unused spare flop) holds nothing and joins no chain.
# Once a fix clocks it, it must be on a chain like any other.
proc clock_tied_low {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set unstitched 0
set tied_flops 0
dict for {flop seen} $all_flops {
  if {$seen} {
    continue
  }
  if {[clock_tied_low $flop]} {
    incr tied_flops
  } else {
    incr unstitched
  }
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result scan/chains [expr {[llength $chain_problems] == 0}] \
  "[expr {$scan_core_chains + 1}] chains of $lengths flops[expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 4] {; }]" : ""}]"
result scan/coverage [expr {$unstitched == 0}] \
  "$unstitched of [dict size $all_flops] scan flops in no chain; $tied_flops passed by with their clock tied low by a TIELO"
result scan/balance [expr {$spread <= 2}] "core_clk chains differ by $spread flops"

# spare cells
# One group's mix (kind, master, count) and the reach of a group, from the centre of its cells
set spare_mix {
  inv INVx2 4 nand NAND2xp5 4 nor NOR2xp33 4 ao AO22x1 4 aoi AOI22xp5 2
  oai OAI22xp5 2 xor XOR2xp5 2 buf BUFx4 2 flop SDFHx1 4 tie TIELOx1 1
}
set spare_vt L
set spare_reach 25.0
set clock_ports {core_clk ring_clk}

set spare_property [odb::dbStringProperty_find $block tge_spare_cells]
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_insts [$inst getName] $inst
  }
}
set spares_built [expr {![info exists ::env(TGE_SPARES)] || $::env(TGE_SPARES) ne "0"}]
if {$spare_property eq "NULL" && [dict size $spare_insts] == 0 && !$spares_built} {
  puts "SKIP spares: the layout is built without spare cells (FLOW_SPARES=0)"
} else {
  # the record: name, master, location and orientation of every spare at its creation
  set recorded {}
  set placed_problems {}
  if {$spare_property eq "NULL"} {
    lappend placed_problems "no tge_spare_cells property"
  } else {
    set fields [$spare_property getValue]
    if {[llength $fields] % 5} {
      lappend placed_problems "the record holds [llength $fields] fields, not five a cell"
    }
    foreach {name master x y orient} $fields {
      dict set recorded $name [list $master $x $y $orient]
    }
  }

  # groups, from the cells present and from the record
  set groups {}
  set group_problems {}
  dict for {name inst} $spare_insts {
    if {[regexp {^(spare_\d\d)_[a-z]+\d+$} $name -> group]} {
      dict lappend groups $group $inst
    } else {
      lappend group_problems "$name is no member of a group"
    }
  }
  foreach name [dict keys $recorded] {
    if {[regexp {^(spare_\d\d)_} $name -> group] && ![dict exists $groups $group]} {
      dict set groups $group {}
    }
  }
  set group_size 0
  foreach {kind master count} $spare_mix {
    incr group_size $count
  }

  set complete 0
  set centres {}
  set tie_nets {}
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    if {![llength $members]} {
      lappend group_problems "$group: none of its $group_size cells"
      continue
    }
    set problems {}

    # mix
    set expected {}
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        dict set expected ${group}_$kind$index ${master}_ASAP7_75t_$spare_vt
      }
    }
    set missing {}
    foreach name [dict keys $expected] {
      if {![dict exists $spare_insts $name]} {
        lappend missing [string range $name 9 end]
      }
    }
    if {[llength $missing]} {
      lappend problems "no [join $missing {, }]"
    }
    foreach inst $members {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $expected $name]} {
        lappend problems "an extra $name ($master)"
      } elseif {$master ne [dict get $expected $name]} {
        lappend problems "$name is $master, not [dict get $expected $name]"
      }
    }

    # tie: the group's own TIELO drives its tie net and nothing else does
    set tie_net "NULL"
    set tie [$block findInst ${group}_tie0]
    if {$tie ne "NULL"} {
      set tie_output [$tie findITerm L]
      if {$tie_output ne "NULL"} {
        set tie_net [$tie_output getNet]
      }
    }
    if {$tie_net eq "NULL"} {
      lappend problems "no tie net"
    } else {
      set drivers 0
      foreach iterm [$tie_net getITerms] {
        incr drivers [$iterm isOutputSignal]
        if {[lsearch -exact $members [$iterm getInst]] < 0} {
          lappend problems "the tie net [$tie_net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[$tie_net getName] ne "${group}_tielo" || $drivers != 1 || [llength [$tie_net getBTerms]]} {
        lappend problems "the tie net is [$tie_net getName] with $drivers drivers and [llength [$tie_net getBTerms]] ports"
      }
      dict set tie_nets $group $tie_net
    }

    # every input on the tie net but a flop's SE, which comes from scan_en; every output open
    foreach inst $members {
      if {$inst eq $tie} {
        continue
      }
      set flop [string match SDFH* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$flop && [[$iterm getMTerm] getName] eq "SE"} {
            if {![from_scan_enable $iterm]} {
              lappend problems "$pin is not on scan_en"
            }
          } elseif {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
            lappend problems "$pin is not on the group's tie net"
          }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend problems "$pin drives [[$iterm getNet] getName]"
        }
      }
    }

    if {[llength $problems]} {
      lappend group_problems "$group: [join $problems {; }]"
    } else {
      incr complete
    }

    # centre of the group's cells
    set boxes [lmap inst $members {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set instances [llength [$block getInsts]]
  if {![dict size $groups]} {
    lappend group_problems "no spare group in the layout"
  }
  result spares/groups [expr {$complete == [dict size $groups] && ![llength $group_problems]}] \
    [format "%d of %d groups complete, %d spare cells (%.2f%% of %d instances)%s" $complete [dict size $groups] \
      [dict size $spare_insts] [expr {100.0 * [dict size $spare_insts] / $instances}] $instances \
      [expr {[llength $group_problems] ? "; [join [lrange $group_problems 0 4] {; }]" : ""}]]

  # reach: every cell of the design with a signal pin, from its centre to the nearest group centre
  set signal_masters {}
  set reach [expr {$spare_reach * $dbu}]
  set worst 0.0
  set worst_cell ""
  set worst_group ""
  set beyond 0
  set judged 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $spare_insts [$inst getName]]} {
      continue
    }
    if {![dict exists $signal_masters $master]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      dict set signal_masters $master $signal
    }
    if {![dict get $signal_masters $master]} {
      continue
    }
    incr judged
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    set nearest_group ""
    foreach centre $centres {
      lassign $centre group gx gy
      set distance [expr {hypot($gx - $x, $gy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $reach} {
      incr beyond
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_group $nearest_group
    }
  }
  if {![llength $centres]} {
    result spares/reach 0 "no spare group to reach $judged cells with a signal pin from"
  } else {
    result spares/reach [expr {$judged > 0 && $beyond == 0}] \
      [format "%d of %d cells with a signal pin beyond %.1f um of the %d groups' centres; farthest %s, %.2f um from %s" \
        $beyond $judged $spare_reach [llength $centres] [string map {\\ {}} $worst_cell] [um $worst] $worst_group]
  }

  # placed: each spare where, as what and how it was created, and no other
  set changed {}
  set missing {}
  set unfixed {}
  set unrecorded {}
  dict for {name fields} $recorded {
    if {![dict exists $spare_insts $name]} {
      lappend missing $name
      continue
    }
    set inst [dict get $spare_insts $name]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $fields} {
      lappend changed "$name is [join $now { }], recorded [join $fields { }]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend unfixed "$name is [$inst getPlacementStatus]"
    }
  }
  dict for {name inst} $spare_insts {
    if {![dict exists $recorded $name]} {
      lappend unrecorded $name
    }
  }
  foreach {kind items} [list "moved or resized" $changed missing $missing "not FIRM" $unfixed "not recorded" $unrecorded] {
    if {[llength $items]} {
      lappend placed_problems "[llength $items] $kind: [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}]"
    }
  }
  result spares/placed [expr {[dict size $recorded] > 0 && ![llength $placed_problems]}] \
    "[dict size $recorded] spares recorded, [dict size $spare_insts] present; [expr {[llength $placed_problems] ? [join $placed_problems {; }] : "none moved, resized, missing, unfixed or unrecorded"}]"

  # isolated: off the clock nets and the chains
  set isolation_problems {}
  set spare_flops 0
  dict for {name inst} $spare_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [clock_source $net] in $clock_ports} {
        lappend isolation_problems "$name/[[$iterm getMTerm] getName] on the clock net [$net getName] of [clock_source $net]"
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr spare_flops
    set group ""
    regexp {^(spare_\d\d)_} $name -> group
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL" || ![dict exists $tie_nets $group] || $scan_input ne [dict get $tie_nets $group]} {
      lappend isolation_problems "$name/SI is not on its group's tie net"
    }
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      lappend isolation_problems "$name/QN drives [[[$inst findITerm QN] getNet] getName]"
    }
    if {[dict exists $all_flops $inst] && [dict get $all_flops $inst]} {
      lappend isolation_problems "$name is on a scan chain"
    }
  }
  result spares/isolated [expr {[dict size $spare_insts] > 0 && ![llength $isolation_problems]}] \
    "[llength $isolation_problems] spare pins on a clock net or a scan chain, of [dict size $spare_insts] spares with $spare_flops flops[expr {[llength $isolation_problems] ? ": [join [lrange $isolation_problems 0 4] {; }]" : ""}]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
