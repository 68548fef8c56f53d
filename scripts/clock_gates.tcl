# register clock gates on the routed layout at one corner: each gate's registers, their arrival against the
# free registers, and the slack at the gate's enable with its start point
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(CORNER)
set kind [expr {$corner eq "FF" ? "min" : "max"}]

proc ps {value} {
  return [format %.1f $value]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# the clock gate ahead of a clock pin, through buffers and inverters of the tree, or none
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return none
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      return [get_full_name $cell]
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return none
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# registers by their gate and free registers by their clock; macros have their own report
set free {}
set gated {}
set gate_clock {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} continue
  set arrival [get_property $pin arrival_max_rise]
  set gate [gate_of $pin]
  if {$gate eq "none"} {
    dict lappend free [lindex $clocks 0] $arrival
  } else {
    dict lappend gated $gate $arrival
    dict set gate_clock $gate [lindex $clocks 0]
  }
}
if {![dict size $free] || ![dict size $gated]} {
  error "clock_gates: [dict size $free] clocks with free registers and [dict size $gated] gates found"
}
set free_mean {}
dict for {clock arrivals} $free {
  dict set free_mean $clock [mean $arrivals]
  puts "clock_gates $corner: clock $clock [llength $arrivals] free registers, mean arrival [ps [mean $arrivals]] ps"
}

# each gate, and the worst of each unit
set unit_gates {}
set unit_registers {}
set unit_worst {}
set unit_offsets {}
foreach gate [lsort [dict keys $gated]] {
  set arrivals [dict get $gated $gate]
  set clock [dict get $gate_clock $gate]
  if {![dict exists $free_mean $clock]} {
    error "clock_gates: $gate is on $clock, which has no free register"
  }
  set offset [expr {[mean $arrivals] - [dict get $free_mean $clock]}]
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $kind]
  if {![llength $paths]} {
    error "clock_gates: $gate/ENA is not timed"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "clock_gates %s: %s on %s, registers %d, %+.1f ps from its free registers, enable slack %s from %s" \
    $corner $gate $clock [llength $arrivals] $offset [ps $slack] $start]

  set unit [lindex [split $gate .] 0]
  dict incr unit_gates $unit
  dict incr unit_registers $unit [llength $arrivals]
  if {![dict exists $unit_offsets $unit]} {
    dict set unit_offsets $unit [list $offset $offset]
  }
  lassign [dict get $unit_offsets $unit] low high
  dict set unit_offsets $unit [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
  if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $slack $gate $start]
  }
}
foreach unit [lsort [dict keys $unit_gates]] {
  lassign [dict get $unit_worst $unit] slack gate start
  lassign [dict get $unit_offsets $unit] low high
  puts [format "clock_gates %s unit %s: %d gates, %d registers, %+.1f to %+.1f ps from the free registers,\
    worst enable slack %s at %s from %s" $corner $unit [dict get $unit_gates $unit] [dict get $unit_registers $unit] \
    $low $high [ps $slack] $gate $start]
}

# the named paths that the gates may have moved: worst slack into each register group
if {[info exists ::env(WATCH_REGISTERS)]} {
  foreach pattern $::env(WATCH_REGISTERS) {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
      error "clock_gates: no register matches $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $kind] 0]
    puts [format "clock_gates %s watch %s: slack %s from %s to %s" $corner $pattern [ps [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
