# Bad input for the spare checks of flow/check_floorplan.tcl: the placed database with spares and
# three planted faults, written to faults/spare_faults.odb in the flow's build folder. The check must
# fail on each of them.
read_db $::env(TGE_FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

foreach name {spare_01_tie0 spare_02_inv0 spare_03_flop0} {
  if {[$block findInst $name] eq "NULL"} {
    error "spare_faults: no $name in $::env(TGE_FLOW_DIR)/3_place.odb"
  }
}

# group 01 removed with its tie net; dont_touch objects cannot be destroyed
set tie_net [$block findNet spare_01_tielo]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_01_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $tie_net

# an inverter of group 02 resized in place; dont_touch refuses a new master
set inverter [$block findInst spare_02_inv0]
$inverter setDoNotTouch 0
if {![$inverter swapMaster [$db findMaster INVx3_ASAP7_75t_L]]} {
  error "spare_faults: spare_02_inv0 kept its master"
}
$inverter setDoNotTouch 1

# a flop of group 03 clocked from the nearest core_clk leaf net, on no chain
proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
set flop [$block findInst spare_03_flop0]
set tie_net [[$flop findITerm CLK] getNet]
lassign [$flop getLocation] x y
set leaf "NULL"
set nearest 1e18
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] other_x other_y
  set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
  if {$distance < $nearest && [clock_port [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    set nearest $distance
    set leaf [[$inst findITerm CLK] getNet]
  }
}
$tie_net setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
$tie_net setDoNotTouch 1
puts "spare_faults: spare_01 removed, spare_02_inv0 now INVx3, spare_03_flop0 clocked from [$leaf getName]"

file mkdir $::env(TGE_FLOW_DIR)/faults
write_db $::env(TGE_FLOW_DIR)/faults/spare_faults.odb
