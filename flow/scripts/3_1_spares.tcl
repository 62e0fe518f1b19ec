# Spare-cell groups for metal-only fixes, placed between global and detailed placement
source $::env(TGE_ROOT)/flow/scripts/load.tcl
load_stage 3_1_global_place.odb

# one group, row by row: kind, master, count
set spare_rows {
  {{flop SDFHx1 1} {inv INVx2 1} {nand NAND2xp5 1} {nor NOR2xp33 1} {ao AO22x1 1} {aoi AOI22xp5 2} {tie TIELOx1 1}}
  {{flop SDFHx1 1} {inv INVx2 1} {nand NAND2xp5 1} {nor NOR2xp33 1} {ao AO22x1 1} {oai OAI22xp5 2}}
  {{flop SDFHx1 1} {inv INVx2 1} {nand NAND2xp5 1} {nor NOR2xp33 1} {ao AO22x1 1} {xor XOR2xp5 1} {buf BUFx4 1}}
  {{flop SDFHx1 1} {inv INVx2 1} {nand NAND2xp5 1} {nor NOR2xp33 1} {ao AO22x1 1} {xor XOR2xp5 1} {buf BUFx4 1}}
}
set spare_vt L
set spare_reach 25.0
set spare_bin 1.0
set spare_step_x 3.0
set spare_step_rows 6
# a row of a group may stretch to this length to step over a tap
set spare_row_span 4.5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# rows: free segments by row bottom, less the macros with their halo and the fixed cells
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# row_spans(y): {x0 x1} of each row segment; row_orient(y); blocked(y): {x0 x1} taken
array set row_spans {}
array set row_orient {}
array set blocked {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend row_spans($y) [list [$box xMin] [$box xMax]]
  set row_orient($y) [$row getOrient]
  set blocked($y) {}
}
foreach box $obstacles {
  lassign $box x0 y0 x1 y1
  foreach y [array names row_spans] {
    if {$y < $y1 && $y + $row_height > $y0} {
      lappend blocked($y) [list $x0 $x1]
    }
  }
}

# The first place at or after x where a cell of this width fits in the row at y, or -1
proc first_fit {y x width} {
  global row_spans blocked site_width core
  set origin [$core xMin]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  if {![info exists row_spans($y)]} {
    return -1
  }
  while 1 {
    set inside 0
    foreach span $row_spans($y) {
      lassign $span s0 s1
      if {$x >= $s0 && $x + $width <= $s1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      # on to the next segment that starts after x
      set next -1
      foreach span $row_spans($y) {
        lassign $span s0 s1
        if {$s0 > $x && ($next < 0 || $s0 < $next)} {
          set next $s0
        }
      }
      if {$next < 0} {
        return -1
      }
      set x $next
      continue
    }
    set clash -1
    foreach taken $blocked($y) {
      lassign $taken t0 t1
      if {$x < $t1 && $x + $width > $t0 && $t1 > $clash} {
        set clash $t1
      }
    }
    if {$clash < 0} {
      return $x
    }
    set x [expr {$origin + (($clash - $origin + $site_width - 1) / $site_width) * $site_width}]
  }
}

# The cells of a group at (x, y): a list of {kind index master x y}, or {} where it does not fit
proc group_fit {x y} {
  global spare_rows spare_vt row_height spare_row_span dbu db
  set cells {}
  set counts {}
  set row_y $y
  set limit [expr {$x + round($spare_row_span * $dbu)}]
  foreach row $spare_rows {
    set cursor $x
    foreach item $row {
      lassign $item kind master count
      set width [[$db findMaster ${master}_ASAP7_75t_$spare_vt] getWidth]
      for {set n 0} {$n < $count} {incr n} {
        set place [first_fit $row_y $cursor $width]
        if {$place < 0 || $place + $width > $limit} {
          return {}
        }
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        lappend cells [list $kind $index $master $place $row_y $width]
        set cursor [expr {$place + $width}]
      }
    }
    incr row_y $row_height
  }
  return $cells
}

# centre and outline {cx cy x0 y0 x1 y1} of a group's cells
proc group_outline {cells} {
  global row_height
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell kind index master x y width
    lappend xs $x [expr {$x + $width}]
    lappend ys $y [expr {$y + $row_height}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $x0 $y0 $x1 $y1]
}

# The plan: bins over the core that hold row sites, to be covered by the groups' reach less half a
# bin's diagonal, so that every site of a covered bin is within the reach.
set bin [expr {round($spare_bin * $dbu)}]
set radius [expr {$spare_reach * $dbu - $bin / sqrt(2.0)}]
set x_origin [$core xMin]
set y_origin [$core yMin]
array set open_bins {}
foreach y [array names row_spans] {
  set j [expr {($y + $row_height / 2 - $y_origin) / $bin}]
  foreach span $row_spans($y) {
    lassign $span s0 s1
    set free [list [list $s0 $s1]]
    foreach taken $blocked($y) {
      lassign $taken t0 t1
      set next {}
      foreach piece $free {
        lassign $piece p0 p1
        if {$t1 <= $p0 || $t0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$t0 > $p0} { lappend next [list $p0 $t0] }
        if {$t1 < $p1} { lappend next [list $t1 $p1] }
      }
      set free $next
    }
    foreach piece $free {
      lassign $piece p0 p1
      for {set i [expr {($p0 - $x_origin) / $bin}]} {$i <= ($p1 - 1 - $x_origin) / $bin} {incr i} {
        set open_bins($i,$j) 1
      }
    }
  }
}
set bins_total [array size open_bins]

# candidates: a group's place every spare_step_x along every spare_step_rows-th row
set candidates {}
set row_ys [lsort -integer [array names row_spans]]
for {set r 0} {$r + 3 < [llength $row_ys]} {incr r $spare_step_rows} {
  set y [lindex $row_ys $r]
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x [expr {round($spare_step_x * $dbu)}]} {
    set cells [group_fit $x $y]
    if {[llength $cells]} {
      lappend candidates [list $x $y {*}[group_outline $cells]]
    }
  }
}
puts [format "spares: %d bins of %.1f um hold row sites, %d places for a group" $bins_total $spare_bin [llength $candidates]]

# The cover itself is flow/scripts/spare_plan.py: the fewest places whose reach takes in every bin.
set plan_file $flow_dir/3_1_spares_plan.txt
set file [open $plan_file w]
puts $file "radius $radius"
foreach key [lsort -dictionary [array names open_bins]] {
  lassign [split $key ,] i j
  puts $file "bin [expr {$x_origin + ($i + 0.5) * $bin}] [expr {$y_origin + ($j + 0.5) * $bin}]"
}
foreach candidate $candidates {
  lassign $candidate x y cx cy x0 y0 x1 y1
  puts $file "place $x0 $y0 $x1 $y1 $cx $cy"
}
close $file
set chosen {}
foreach index [exec $::env(PYTHON_EXE) $root/flow/scripts/spare_plan.py $plan_file] {
  lassign [lindex $candidates $index] x y
  set cells [group_fit $x $y]
  if {![llength $cells]} {
    error "spares: the planned group at $x $y does not fit"
  }
  foreach cell $cells {
    lassign $cell kind cell_index master cell_x cell_y width
    lappend blocked($cell_y) [list $cell_x [expr {$cell_x + $width}]]
  }
  lappend chosen [list $x $y $cells]
}
puts "spares: [llength $chosen] groups reach every bin"

# groups numbered from the south-west, row by row
set chosen [lsort -integer -index 0 $chosen]
set chosen [lsort -integer -index 1 $chosen]

# create, place and tie the cells
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}
set record {}
set group 0
set spare_cells 0
set spare_area 0
set centres {}
foreach item $chosen {
  lassign $item x y cells
  set prefix [format "spare_%02d" $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tielo]
  set insts {}
  foreach cell $cells {
    lassign $cell kind index master cell_x cell_y width
    set master_name ${master}_ASAP7_75t_$spare_vt
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind$index]
    $inst setOrient $row_orient($cell_y)
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } else {
          $iterm connect $tie_net
        }
      } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend record [$inst getName] $master_name $cell_x $cell_y $row_orient($cell_y)
    incr spare_cells
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  $tie_net setDoNotTouch 1
  lappend centres [lrange [group_outline $cells] 0 1]
  incr group
}
# supplies first: global_connect passes over a dont_touch cell
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
odb::dbStringProperty_create $block tge_spare_cells $record

# Every bin within the radius of a group's centre, counted again here on the groups as placed
set far_bins 0
foreach key [array names open_bins] {
  lassign [split $key ,] i j
  set bx [expr {$x_origin + ($i + 0.5) * $bin}]
  set by [expr {$y_origin + ($j + 0.5) * $bin}]
  set reached 0
  foreach centre $centres {
    lassign $centre gx gy
    if {hypot($gx - $bx, $gy - $by) <= $radius} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    incr far_bins
  }
}
if {$far_bins} {
  error "spares: $far_bins bins of row sites beyond the reach of every group"
}

# the farthest standard cell with a signal pin, as globally placed (the detailed placer puts the
# cells on row sites, which are all within the reach; flow/check_floorplan.tcl checks them there)
set worst 0
set worst_cell ""
set cells_seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells_seen
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach centre $centres {
    lassign $centre gx gy
    set nearest [expr {min($nearest, hypot($gx - $cx, $gy - $cy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "spares: %d groups, %d cells (%.2f%% of %d cells with signal pins), %.1f um2; every bin of row sites within %.1f um of a group's centre; farthest cell as globally placed %.2f um (%s)" \
  $group $spare_cells [expr {100.0 * $spare_cells / $cells_seen}] $cells_seen $spare_area $spare_reach [expr {$worst / $dbu}] $worst_cell]
set group 0
foreach centre $centres {
  puts [format "spares: spare_%02d at %.2f %.2f um" $group [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]
  incr group
}

save_stage 3_1_spares.odb
