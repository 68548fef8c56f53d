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

# registers by their gate; macros have their own report
set free {}
set gated {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  if {[llength [get_property $pin clocks]] == 0} continue
  set arrival [get_property $pin arrival_max_rise]
  set gate [gate_of $pin]
  if {$gate eq "none"} {
    lappend free $arrival
  } else {
    dict lappend gated $gate $arrival
  }
}
if {![llength $free] || ![dict size $gated]} {
  error "clock_gates: [llength $free] free and [dict size $gated] gated register groups found"
}
set free_mean [mean $free]
puts "clock_gates $corner: [llength $free] free registers, mean arrival [ps $free_mean] ps"

# each gate, and the worst of each unit
set unit_gates {}
set unit_registers {}
set unit_worst {}
foreach gate [lsort [dict keys $gated]] {
  set arrivals [dict get $gated $gate]
  set offset [expr {[mean $arrivals] - $free_mean}]
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $kind]
  if {![llength $paths]} {
    error "clock_gates: $gate/ENA is not timed"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "clock_gates %s: %s registers %d, %+.1f ps from the free registers, enable slack %s from %s" \
    $corner $gate [llength $arrivals] $offset [ps $slack] $start]

  set unit [lindex [split $gate .] 0]
  dict incr unit_gates $unit
  dict incr unit_registers $unit [llength $arrivals]
  if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $slack $gate $start]
  }
}
foreach unit [lsort [dict keys $unit_gates]] {
  lassign [dict get $unit_worst $unit] slack gate start
  puts [format "clock_gates %s unit %s: %d gates, %d registers, worst enable slack %s at %s from %s" $corner \
    $unit [dict get $unit_gates $unit] [dict get $unit_registers $unit] [ps $slack] $gate $start]
}
