# Geometry of the placed design for the layout picture that flow/scripts/image.py draws: die,
# macros with their pin edge, cells by unit, spare cells by group, pins and the reserved M7 stripes, in dbu
read_db $::env(TGE_FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set file [open $::env(TGE_FLOW_DIR)/3_place_shapes.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[[$inst getMaster] isBlock]} {
    puts $file "macro $corners [$inst getOrient]"
    continue
  }
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    puts $file "spare $corners $group"
    continue
  }
  set unit other
  regexp {^(u_read_front|u_bank_array|u_write_path|u_gather|u_ring_node|u_reg_bridge)/} [$inst getName] -> unit
  puts $file "$unit $corners"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file "reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
