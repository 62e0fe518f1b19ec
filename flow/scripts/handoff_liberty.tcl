# Liberty timing model of the block in one mode (TGE_MODE) at one corner (TGE_CORNERS), from the final database and its SPEF
source $::env(TGE_ROOT)/flow/scripts/load.tcl
if {[llength $corners] != 1} {
  error "handoff_liberty: one corner a session, not '$corners'"
}
set corner $corners
set mode $::env(TGE_MODE)
if {$mode ni {func shift 1g1_func}} {
  error "handoff_liberty: no mode '$mode'"
}
set tag [dict get {slow ss typical tt fast ff} $corner]
set library tge_${mode}_$tag
set output $::env(TGE_HANDOFF_LIB)

read_db $::env(TGE_HANDOFF_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# parasitics
# Without a SPEF (a database before routing, for development only) the wires are estimated from
# the placement.
if {$::env(TGE_HANDOFF_SPEF) ne ""} {
  read_spef $::env(TGE_HANDOFF_SPEF)
} else {
  estimate_parasitics -placement
  puts "handoff_liberty: no SPEF, parasitics estimated from the placement"
}

# constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, the clock ports' included, so the
# chip's own drivers would be counted twice. The views therefore read the mode's SDC with its
# set_driving_cell commands left out and nothing else changed.
set source_file $root/flow/constraints/tge_$mode.sdc
set views_sdc $::env(TGE_HANDOFF_WORK)/tge_views_${mode}_$tag.sdc
set input [open $source_file]
set kept {}
set dropped 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "handoff_liberty: a set_driving_cell command in $source_file goes on past its line"
    }
    incr dropped
    continue
  }
  if {[string match "*driving_cell*" $line] && ![regexp {^\s*#} $line]} {
    error "handoff_liberty: $source_file sets a driving cell in a form this script does not remove: $line"
  }
  lappend kept $line
}
close $input
if {$dropped == 0} {
  error "handoff_liberty: $source_file has no set_driving_cell to leave out"
}
set views [open $views_sdc w]
puts $views "# tge_$mode.sdc without its $dropped set_driving_cell commands, for write_timing_model"
puts -nonewline $views [join $kept "\n"]
close $views

# clock gates in shift
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so every register behind it would
# go untimed. Shift holds scan_en at 1, so the gates' own SE pins are held at 0 instead, before the
# constraints are read. The clock passes as through an open gate, and the scan flops still see 1.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "handoff_liberty: SE held at 0 on [llength $gates] clock gates"
}

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# block timing at this corner, for the log
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# mean register arrival of each clock
# The port budgets count from this arrival. handoff_sdc.py adds it to the budgets, so that the
# hand-off SDC refers them to the clock ports with the latency of this model.
set latency_file [open $::env(TGE_HANDOFF_WORK)/latency_${mode}_$tag.txt w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set latency [mean_clock_arrival $clock]
  if {$latency <= 0.0} {
    error "handoff_liberty: no clock arrival at the registers of $clock"
  }
  puts $latency_file [format "%s %.1f" $clock $latency]
  puts [format "handoff_liberty: %s mean register arrival %.1f ps" $clock $latency]
}
close $latency_file

# early arrival at the outputs
# The model gives each output one clock-to-output, the late arrival, and a hold check at the chip
# reads that one too. The log gives the largest gap to the early arrival, which is the hold margin
# that the chip must allow on tge's outputs.
set spread 0.0
set widest ""
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {min {} max {}}
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        dict lappend arrivals $side [[$paths next] arrival]
      }
      $paths finish
    }
  }
  if {[llength [dict get $arrivals min]] == 0} {
    continue
  }
  set gap [expr {[tcl::mathfunc::max {*}[dict get $arrivals max]] - [tcl::mathfunc::min {*}[dict get $arrivals min]]}]
  if {$gap > $spread} {
    set spread $gap
    set widest [get_full_name $port]
  }
}
puts [format "handoff_liberty: early arrival at the outputs up to %.1f ps before the late one (%s)" \
  [sta::time_sta_ui $spread] $widest]

write_timing_model -library_name $library -cell_name tge $output

# supply pins
# write_timing_model gives the supply ports as plain inputs with no arcs. They are rewritten as
# pg_pins with a voltage map, so that a chip netlist without supply connections links, and the
# supplies stand apart from the signal pins as they do in the LEF.
set model_file [open $output]
set model [read $model_file]
close $model_file
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> indent voltage]} {
  error "handoff_liberty: no nom_voltage in $output"
}
set voltage_maps {}
set supplies 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND} || [llength [$net getBTerms]] == 0} {
    continue
  }
  set name [$net getName]
  set pattern "\n(\\s*)pin\\(\"$name\"\\)\\s*\\{\\s*direction\\s*:\\s*input\\s*;\\s*capacitance\\s*:\\s*\[0-9.\]+\\s*;\\s*\\}"
  if {[regexp -all $pattern $model] != 1} {
    error "handoff_liberty: $output does not hold the supply pin $name once as a plain input"
  }
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  regsub $pattern $model "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}" model
  append voltage_maps "\n${indent}voltage_map($name, $level);"
  incr supplies
}
if {$supplies != 2} {
  error "handoff_liberty: $supplies supply pins in the database, where VDD and VSS are expected"
}
regsub {\n\s*nom_voltage\s*:\s*[0-9.]+\s*;} $model "&$voltage_maps" model
set model_file [open $output w]
puts $model_file "/* generated by make handoff: flow/scripts/handoff_liberty.tcl, $mode mode, $corner corner */"
puts -nonewline $model_file $model
close $model_file
puts "handoff_liberty: wrote $output in $mode mode at the $corner corner"
