# both levels as one design, at one mode and corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# one partition netlist serves all four places
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gunnel_fec

set places {u_quad0 u_quad1 u_quad2 u_quad3}
proc read_parasitics {places} {
  read_spef $::env(TOP_SPEF)
  foreach place $places {
    read_spef -path $place $::env(QUAD_SPEF)
  }
}

# the port delays refer to the mean arrival of the built trees, which the constraints measure on the
# wires, and loads set by the constraints count only once the parasitics are read after them
read_parasitics $places
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $places

# the partition's SRAMs have a typical view only, like the top's, which the top's constraints cannot name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# port groups of the partition
set groups {}
set file [open $::env(GROUPS_FILE)]
foreach line [split [read $file] \n] {
  if {![string match #* $line] && [llength $line]} {
    dict set groups [lindex $line 0] [lrange $line 2 end]
  }
}
close $file

# in every place, a pin for every pattern, and every pin in a group but the one that the clock tree drives
set group_pins {}
foreach place $places {
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      set pins [get_pins -quiet $place/$pattern]
      if {![llength $pins]} {
        error "port group $group: no pin matches $place/$pattern"
      }
      dict lappend group_pins $place,$group {*}$pins
    }
  }
  set grouped [lmap pin [concat {*}[dict values [dict filter $group_pins key $place,*]]] {get_full_name $pin}]
  foreach pin [get_pins $place/*] {
    if {[get_full_name $pin] in $grouped} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1 || ![sta::is_clock $driver]} {
      error "[get_full_name $pin] is in no port group"
    }
  }
}

set mode $::env(MODE)
set corner $::env(CORNER)

# a figure that is not a number is written as the timer gave it, so that the verdict can name it
proc is_time {value} {
  if {[catch {expr {abs(double($value)) < 1e6}} finite]} {
    return 0
  }
  return $finite
}
proc ps {value} {
  if {$value eq ""} {
    return none
  }
  if {![is_time $value]} {
    return [string map {"," ";" " " ""} $value]
  }
  format %.1f $value
}

set report [open $::env(REPORT_FILE) w]
puts $report "flat timing, mode $mode, corner $corner"
set setup_wns [ps [worst_slack -max]]
set setup_tns [ps [total_negative_slack -max]]
set hold_wns [ps [worst_slack -min]]
set hold_tns [ps [total_negative_slack -min]]
puts $report "summary $mode $corner: setup wns $setup_wns tns $setup_tns, hold wns $hold_wns tns $hold_tns"
set rows [list [list $mode $corner all design $setup_wns $setup_tns $hold_wns $hold_tns]]

# clock arrival at the registers of the top and of each place, midway between early and late, and the
# register whose arrival the port delays refer to
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![is_time $early] || ![is_time $late]} continue
    set scope [expr {[regexp {^(u_quad[0-3])/} [get_full_name $pin] -> place] ? $place : "top"}]
    dict lappend arrivals $scope [expr {($early + $late) / 2}]
  }
  dict for {scope times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "clock %s %s %s %s: %d registers, %.1f to %.1f ps, mean %.1f" [get_name $clock] $mode \
      $corner $scope [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts $report "port delays refer to $chosen"
}

# worst path through each port group of the partition, in every place
proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  ps [get_property [lindex $ends 0] slack]
}
puts $report [format "%-8s %-9s %10s %10s" place group setup hold]
foreach place $places {
  foreach group [dict keys $groups] {
    set pins [dict get $group_pins $place,$group]
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    puts $report [format "%-8s %-9s %10s %10s" $place $group [expr {$setup eq "" ? "-" : $setup}] \
      [expr {$hold eq "" ? "-" : $hold}]]
    lappend rows [list $mode $corner $place $group $setup "" $hold ""]
  }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_FILE)

set csv [open $::env(CSV_FILE) w]
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv
