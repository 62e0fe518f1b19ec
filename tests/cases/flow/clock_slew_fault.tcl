# Bad input for flow/scripts/clock_slew.tcl: the built tree with one register moved 150 um from its
# leaf buffer, written to faults/clock_slew_fault.odb in the flow's build folder. The check must fail
# on that register's clock pin.
read_db $::env(TGE_FLOW_DIR)/4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set register [$block findInst {u_write_path/u_sched/wr_data\[137\]$_DFF_P_}]
if {$register eq "NULL"} {
  error "clock slew fault: register u_write_path/u_sched/wr_data\[137\] not found"
}
lassign [$register getLocation] x y
set center [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set step [expr {150 * $dbu}]
$register setLocation [expr {$x < $center ? $x + $step : $x - $step}] $y

file mkdir $::env(TGE_FLOW_DIR)/faults
write_db $::env(TGE_FLOW_DIR)/faults/clock_slew_fault.odb
