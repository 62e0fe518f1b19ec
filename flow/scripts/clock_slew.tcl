# Clock network slew at TT on one stage's database (TGE_CLOCK_DB), in a session of its own
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl

# Sign-off reads clock slew at the typical corner, which the stages before it never load, and a
# corner cannot be added once Liberty is read. So this check runs on its own at TT.
if {$corners ne "typical"} {
  error "clock slew: needs TGE_CORNERS=typical, not '$corners'"
}
set database $::env(TGE_CLOCK_DB)
load_stage $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# constraints
# Clock nets are estimated only once their clocks are propagated, so the constraints come first.
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$flow_sdc
set_propagated_clock [all_clocks]

# parasitics: extracted once routed, else from the global route, else from the placement
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  # Extraction fills the database, and the timer sees it only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef_file $flow_dir/[file rootname [file tail $database]]_clock_slew.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set source "extracted"
  set limit $clock_slew_limit
} elseif {$guided} {
  estimate_parasitics -global_routing
  set source "global route"
  set limit [expr {$clock_slew_limit - $clock_slew_route_margin}]
} else {
  estimate_parasitics -placement
  set source "placement"
  set limit $clock_slew_limit
}

# clock network, net by net from the clock ports: {pin driver fanout} for each pin, and the nets
proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend queue [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    }
  }
  set seen {}
  set pins {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$driver ne ""} {
      lappend pins [list $driver "" [llength $loads]]
    }
    foreach pin $loads {
      lappend pins [list $pin $driver [llength $loads]]
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        # The tree's dummy loads have no output net.
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL" && [sta::is_clock $output]} {
          lappend queue $next
        }
      }
    }
  }
  return [list $pins [dict size $seen]]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A sink is a clock pin where the tree ends: a register's, a clock gate's or a macro's, on a cell
# that is neither a buffer nor an inverter. Sign-off's limit is on these; the tree's own buffer
# inputs are reported, and their slew counts in the tree's delays, which timing judges.
proc is_sink {pin driver} {
  if {$driver eq ""} {
    return 0
  }
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  return [expr {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]}]
}

# {slew pin cell fanout distance driver_name driver sink pin} for each pin, worst first: the slew at each
# pin and its distance from the driver of its net
proc slew_rows {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach item $pins {
    lassign $item pin driver fanout
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock slew: no slew on [get_full_name $pin]"
    }
    set distance 0.0
    set driver_name "-"
    if {$driver ne ""} {
      lassign [pin_location $pin] x y
      lassign [pin_location $driver] driver_x driver_y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      set driver_name [get_full_name $driver]
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend rows [list $slew [get_full_name $pin] $cell $fanout $distance $driver_name $driver [is_sink $pin $driver] $pin]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# pins over the limit: sinks, or with all = 1 every pin of the network
proc count_over {rows limit {all 0}} {
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit && ($all || [lindex $row 7])} {
      incr over
    }
  }
  return $over
}

lassign [clock_network] pins net_count
set sinks 0
foreach item $pins {
  if {[get_property [lindex $item 0] is_register_clock]} {
    incr sinks
  }
}
if {$sinks == 0} {
  error "clock slew: no register or macro clock pin below the clock ports"
}

# A net without parasitics would read as pin loads alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set bare {}
foreach item $pins {
  set name [get_full_name [lindex $item 0]]
  if {[lindex $item 1] eq "" && [dict exists $unannotated $name]} {
    lappend bare $name
  }
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    if {[dict exists $unannotated [get_full_name $port]]} {
      lappend bare [get_full_name $port]
    }
  }
}
if {[llength $bare] > 0} {
  error "clock slew: [llength $bare] clock nets without parasitics ($source), first [lindex $bare 0]"
}

set rows [slew_rows $pins]
set over [count_over $rows $limit]

# repair at global route (TGE_CLOCK_REPAIR=1)
# A sink over the limit sits at the end of a wire whose resistance, vias included, sets its slew:
# sizing the net's driver up to BUFx16f left two gate clock pins at 55.5 ps, 18 um from a BUFx16f
# through an M1-to-M6 route. So the sinks over the limit on each net, grouped within
# clock_leaf_reach of one another, get a buffer of their own at their centre, driven from that net;
# the buffer's input is a pin of the tree, which the limit leaves to the tree's delays. The design is
# legalized and routed again globally, and the database is saved again. Slews read again in the same
# session kept the old figures (a buffered sink still read its old slew), so this session ends there,
# and the check follows in a session of its own on the saved database.
set repaired 0
if {[info exists ::env(TGE_CLOCK_REPAIR)] && $::env(TGE_CLOCK_REPAIR) eq "1" && $over > 0} {
  if {$source ne "global route"} {
    error "clock slew: repair runs at global route only, not on $source parasitics"
  }
  set buffer_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set reach [expr {round($clock_leaf_reach * $dbu)}]
  # over-limit sinks by net: {iterm x y}
  set by_net {}
  foreach row $rows {
    if {[lindex $row 0] > $limit && [lindex $row 7]} {
      set iterm [sta::sta_to_db_pin [lindex $row 8]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "clock slew: [lindex $row 1] is not a pin of the database"
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend by_net [[$iterm getNet] getName] [list $iterm $x $y]
    }
  }
  global_route -start_incremental
  dict for {net_name net_sinks} $by_net {
    set net [$block findNet $net_name]
    while {[llength $net_sinks] > 0} {
      lassign [lindex $net_sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach item $net_sinks {
        lassign $item iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set net_sinks $rest
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      incr repaired
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_slew_$repaired"]
      set buffered [odb::dbNet_create $block "clknet_slew_$repaired"]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $buffered
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "clock slew: clkbuf_slew_$repaired on $net_name for [llength $group] sinks"
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/[file rootname [file tail $database]]_clock_slew_congestion.rpt
  write_db $flow_dir/$database
  puts "clock slew: $repaired clock buffers added for $over sinks over [format %.1f $limit] ps; saved $flow_dir/$database"
  exit 0
}

# worst sink and worst pin of any kind
set worst_sink ""
foreach row $rows {
  if {[lindex $row 7]} {
    set worst_sink $row
    break
  }
}
set sink_count 0
foreach row $rows {
  incr sink_count [lindex $row 7]
}
set tree_over [expr {[count_over $rows $limit 1] - $over}]

set report_file $report_dir/[file rootname [file tail $database]]_clock_slew.rpt
set report [open $report_file w]
puts $report [format "%s at TT, %s parasitics: %d clock network pins on %d nets, %d sinks (register, clock gate and macro clock pins), %d register and macro clock pins" \
  $database $source [llength $rows] $net_count $sink_count $sinks]
puts $report [format "limit %.1f ps: %d sinks over, worst sink %.1f ps on %s; %d tree buffer inputs over, worst pin %.1f ps; %d buffers added" \
  $limit $over [lindex $worst_sink 0] [lindex $worst_sink 1] $tree_over [lindex $rows 0 0] $repaired]
puts $report ""
puts $report [format "%7s  %-4s  %-58s %-22s %6s %7s  %s" "slew ps" kind pin cell fanout "um" "net driver"]
foreach row [lrange $rows 0 [expr {max(39, $over + $tree_over - 1)}]] {
  set kind [expr {[lindex $row 7] ? "sink" : "tree"}]
  puts $report [format "%7.1f  %-4s  %-58s %-22s %6d %7.1f  %s" [lindex $row 0] $kind {*}[lrange $row 1 5]]
}
close $report
puts [exec head -n 24 $report_file]

# TGE_CLOCK_REPORT_ONLY=1 records the figures without stopping (after the ECO, whose layout sign-off
# judges in full).
if {$over > 0} {
  set message [format "clock slew: %d clock sinks over %.1f ps at TT, worst %.1f ps on %s; see %s" \
    $over $limit [lindex $worst_sink 0] [lindex $worst_sink 1] $report_file]
  if {[info exists ::env(TGE_CLOCK_REPORT_ONLY)] && $::env(TGE_CLOCK_REPORT_ONLY) eq "1"} {
    puts "WARNING $message"
  } else {
    error $message
  }
}
