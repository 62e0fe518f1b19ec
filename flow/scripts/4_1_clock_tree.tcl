# Clock trees: core_clk from its west pin, ring_clk in the west, the macros' clock gates held off
source $::env(TGE_ROOT)/flow/scripts/load.tcl
source $root/flow/settings_route.tcl
load_stage 3_place.odb $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# macro clock gates off the tree
# The tree builder puts the macros on a tree of their own, balanced apart from the registers, so
# each macro's clock gates are taken off here and hung on the register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    lappend macro_gates [list [$driver getInst] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "clock tree: [llength $macro_gates] macro clock gates taken off the tree"

# trees
set_max_fanout $clock_leaf_fanout [current_design]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -obstruction_aware

# registers far from their leaf buffer
# Clusters keep stragglers, and a gated net of under about 150 registers is not clustered at all,
# so a leaf buffer can sit 30 to 60 um from a register. Leaf nets are routed on the signal layers,
# so each group of far registers gets a buffer beside it. Port registers are left out, because the
# extra buffer takes them past 50 ps from the mean arrival.
source $root/flow/scripts/port_registers.tcl
set port_clock_pins [port_register_clock_pins]
set leaf_buffer_master [[ord::get_db] findMaster $clock_leaf_buffer]
set reach [expr {round($clock_leaf_reach * $dbu)}]
set far_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $port_clock_pins $pin_name]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    incr far_count
    set buffer [odb::dbInst_create $block $leaf_buffer_master "clkbuf_far_$far_count"]
    set far_net [odb::dbNet_create $block "clknet_far_$far_count"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "clock tree: $far_count buffers for registers beyond $clock_leaf_reach um of their leaf buffer"
global_connect
repair_clock_nets -max_wire_length $clock_wire_length
set_placement_padding -global -left 0 -right 0
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
save_stage 4_1_clock_tree.odb
