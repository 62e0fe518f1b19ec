# Global placement, timing driven
source $::env(TGE_ROOT)/flow/scripts/load.tcl
load_stage 2_floorplan.odb $flow_sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -routability_driven -density $place_density

# ring fence
# The ring node, the register bridge and the ring reset synchronizer go into the west strip beside
# the ring pins. Left free, they settle in the lo half's bank pin channels, which the banks' own
# address and data logic needs. The global placer diverges with a region (its free area in the
# region comes out negative), so the fence is set after it: the ring cells keep their relative
# places, scaled into the fence, and the detailed placer legalizes them there. The fence is
# inclusive, so clock and repair buffers of the ring cells may stand beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set fence_left [$core xMin]
set fence_bottom [expr {[$core yMin] + round($ring_fence_bottom * [$core dy] / $row_height) * $row_height}]
set fence_right [expr {$fence_left + round(($west_strip_width - $macro_halo_x) * $dbu / $site_width) * $site_width}]
set fence_top [$core yMax]
set fence [odb::dbRegion_create $block ring_fence]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence $fence_left $fence_bottom $fence_right $fence_top
set fence_group [odb::dbGroup_create $fence ring_fence]
set ring_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_node|u_reg_bridge|u_ring_reset)/} [$inst getName]]} {
    $fence_group addInst $inst
    lappend ring_cells $inst
  }
}
if {[llength $ring_cells] < 100} {
  error "global place: only [llength $ring_cells] cells in the ring fence"
}
set xs {}
set ys {}
foreach inst $ring_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set spread_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
set spread_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
set inner_width [expr {0.9 * ($fence_right - $fence_left) - 2 * $dbu}]
set inner_height [expr {0.9 * ($fence_top - $fence_bottom) - 2 * $dbu}]
foreach inst $ring_cells x $xs y $ys {
  $inst setLocation [expr {round($fence_left + $dbu + $inner_width * ($x - $x0) / $spread_x)}] \
    [expr {round($fence_bottom + $dbu + $inner_height * ($y - $y0) / $spread_y)}]
}
puts [format "global place: %d ring cells moved into a fence of %.1f x %.1f um at the west edge" [llength $ring_cells] \
  [expr {double($fence_right - $fence_left) / $dbu}] [expr {double($fence_top - $fence_bottom) / $dbu}]]

save_stage 3_1_global_place.odb
