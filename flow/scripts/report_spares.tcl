# Spare-cell groups of a database (TGE_SPARES_DB), with what a fix finds within 25 and 40 um of
# each standard cell; writes reports/spares.rpt
set root $::env(TGE_ROOT)
set flow_dir $::env(TGE_FLOW_DIR)
set database $::env(TGE_SPARES_DB)
read_db $flow_dir/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} {
    dict lappend members $group $inst
  }
}
if {![dict size $members]} {
  error "report spares: no spare cells in $database"
}
set centres {}
set lines {}
foreach group [lsort -dictionary [dict keys $members]] {
  set xs {}
  set ys {}
  set masters {}
  foreach inst [dict get $members $group] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  dict set centres $group [list $cx $cy]
  set mix [join [lmap master [lsort [dict keys $masters]] {format "%d %s" [dict get $masters $master] $master}] ", "]
  lappend lines [format "%-9s %8.2f %8.2f  %s" $group $cx $cy $mix]
}

# groups within reach of every standard cell with a signal pin
set counts {25 {} 40 {}}
set farthest 0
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
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near25 0
  set near40 0
  set nearest 1e9
  dict for {group centre} $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    incr near25 [expr {$distance <= 25.0}]
    incr near40 [expr {$distance <= 40.0}]
  }
  dict lappend counts 25 $near25
  dict lappend counts 40 $near40
  set farthest [expr {max($farthest, $nearest)}]
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spares.rpt w]
puts $report "spare cells of $database: [dict size $members] groups"
puts $report "group      centre x centre y  cells"
foreach line $lines {
  puts $report $line
}
puts $report ""
set cells [llength [dict get $counts 25]]
puts $report [format "%d standard cells with a signal pin; farthest from a group's centre %.2f um" $cells $farthest]
foreach reach {25 40} {
  set values [lsort -integer [dict get $counts $reach]]
  set mean [expr {double([tcl::mathop::+ {*}$values]) / $cells}]
  puts $report [format "groups within %d um of a cell: least %d, median %d, mean %.2f; a group holds 24 gates and 4 flops" \
    $reach [lindex $values 0] [lindex $values [expr {$cells / 2}]] $mean]
  set histogram {}
  foreach value $values {
    dict incr histogram $value
  }
  puts $report "  cells by count: [join [lmap {count number} $histogram {format "%d: %d" $count $number}] {, }]"
}
close $report
puts [exec cat $flow_dir/reports/spares.rpt]
