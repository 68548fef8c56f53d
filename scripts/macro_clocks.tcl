# clock of each memory on the routed layout at one corner: insertion delay at its clock pins against the
# registers, the slack at its own pins, and the setup of its clock gate's enable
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

# times in the constraints' unit, ps
proc ps {value} {
  return [format %.1f $value]
}

# worst slack of the paths to or from some pins, in ps
proc worst_slack {direction kind pins} {
  set paths [find_timing_paths -$direction $pins -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  if {$direction eq "to"} {
    return "[ps [get_property $path slack]] at [get_property [get_property $path endpoint] lib_pin_name]"
  }
  return [ps [get_property $path slack]]
}

# registers of the free clock tree, for the reference arrival
set register_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  if {[llength [get_property $pin clocks]] == 0} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
if {![llength $register_arrivals]} {
  error "macro_clocks: no register clock pin is timed"
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts "macro_clocks $corner: registers mean [ps $mean] ps"

set memories 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    incr memories
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "macro_clocks: [get_full_name $pin] has no clock arrival"
    }

    # the clock gate that drives the pin's net, through buffers of the tree
    set gate none
    set enable_slack none
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {![llength $driver]} break
      set driver_cell [get_cells -of_objects $driver]
      if {[get_property $driver_cell is_clock_gate]} {
        set gate [get_full_name $driver_cell]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set gate_box [[sta::sta_to_db_inst $driver_cell] getBBox]
        set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x) \
          + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]
        append gate " at [format %.1f [ord::dbu_to_microns $distance]] um"
        set enable_paths [find_timing_paths -to [get_pins [get_full_name $driver_cell]/ENA] -path_delay max]
        if {[llength $enable_paths]} {
          set path [lindex $enable_paths 0]
          set enable_slack "[ps [get_property $path slack]] from [get_full_name [get_property $path startpoint]]"
        }
        break
      }
      set lib_cell [get_lib_cells -of_objects $driver_cell]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} break
      set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
    }

    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    puts [format "macro_clocks %s: %s insertion %s ps, %+.1f ps from the registers, inputs setup %s hold %s,\
      outputs setup %s, gate %s enable setup %s" $corner [get_full_name $pin] [ps $arrival] \
      [expr {$arrival - $mean}] [worst_slack to max $inputs] [worst_slack to min $inputs] \
      [worst_slack from max $pin] $gate $enable_slack]
  }
}
if {$memories == 0} {
  error "macro_clocks: no memory clock pin found"
}
puts "macro_clocks $corner: $memories memory clock pins"
