# Cell mirroring that repeats exactly
# The placer's optimize_mirroring visits its candidates in an order that follows memory addresses
# where nets have equal wire length, so two sessions on one database can mirror a different cell
# (one cell of 17,322 differed after the tree). This procedure does the same job in an order that
# follows only the design: nets by half-perimeter wire length, longest first, equal ones in their
# database order; on each net, the movable cells with a pin on the edge of the net's box, each cell
# once. Each candidate is mirrored about its vertical axis and kept so unless the wire length of
# its nets grows. A net's box spans the centres of its pins, so the figures are the project's own,
# not the placer's. Nets over mirror_max_pins pins (clock and reset trunks) are left out, as the
# placer leaves out large nets.
set mirror_max_pins 100

proc mirror_pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# box of a net as {x_min y_min x_max y_max} over its pin centres, or "" for a net without pins
proc mirror_net_box {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [mirror_pin_centre $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  lassign [lindex $points 0] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach point $points {
    lassign $point x y
    if {$x < $x_min} { set x_min $x }
    if {$x > $x_max} { set x_max $x }
    if {$y < $y_min} { set y_min $y }
    if {$y > $y_max} { set y_max $y }
  }
  return [list $x_min $y_min $x_max $y_max]
}

proc mirror_box_length {box} {
  if {$box eq ""} {
    return 0
  }
  lassign $box x_min y_min x_max y_max
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc mirror_cells {} {
  global mirror_max_pins
  set block [ord::get_db_block]
  set flipped {R0 MY MY R0 MX R180 R180 MX}

  # net boxes, by net name
  set boxes {}
  set order {}
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > $mirror_max_pins} {
      continue
    }
    set box [mirror_net_box $net]
    dict set boxes [$net getName] $box
    lappend order [list [mirror_box_length $box] $index $net]
    incr index
  }
  set total_before 0
  foreach item $order {
    incr total_before [lindex $item 0]
  }
  # longest first; lsort is stable, and the index breaks ties by database order
  set order [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]]

  # candidates
  set candidates {}
  set seen {}
  foreach item $order {
    lassign $item length index net
    set box [dict get $boxes [$net getName]]
    if {$box eq ""} {
      continue
    }
    lassign $box x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      lassign [mirror_pin_centre $iterm] x y
      if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
        dict set seen $name 1
        lappend candidates $inst
      }
    }
  }

  # mirror each candidate unless its nets grow
  set count 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $boxes [$net getName]] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      continue
    }
    set before 0
    foreach net $nets {
      incr before [mirror_box_length [dict get $boxes [$net getName]]]
    }
    set orient [$inst getOrient]
    if {![dict exists $flipped $orient]} {
      continue
    }
    $inst setLocationOrient [dict get $flipped $orient]
    set after 0
    set new_boxes {}
    foreach net $nets {
      set box [mirror_net_box $net]
      lappend new_boxes [$net getName] $box
      incr after [mirror_box_length $box]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      foreach {name box} $new_boxes {
        dict set boxes $name $box
      }
      incr count
    }
  }
  set total_after 0
  dict for {name box} $boxes {
    incr total_after [mirror_box_length $box]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirror_cells: %d of %d candidates mirrored, wire length of pin centres %.1f um before, %.1f um after" \
    $count [llength $candidates] [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
  return $count
}
