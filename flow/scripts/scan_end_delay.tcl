# The scan chain ends of the partitions' clock share the scan port group with the partitions' scan pins, but even
# the nearest candidates arrive with the top's tree, 15 to 35 ps before the partitions at SS (run t65). An end earlier
# than the partitions' estimate by more than SCAN_END_TOLERANCE gets a delay stage ahead of its clock pin, and the
# stages are placed beside their flops before the ends are timed again.
set delayed_ends {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  set order [chain_order [$port getNet]]
  if {![llength $order] || [clock_name [lindex $order 0]] ne $::env(CLOCK_PORT)} continue
  foreach inst [list [lindex $order 0] [lindex $order end]] {
    if {$inst ni $delayed_ends} {
      lappend delayed_ends $inst
    }
  }
}

estimate_parasitics -placement
set end_target [mean [partition_arrival]]
set end_before {}
foreach inst $delayed_ends {
  dict set end_before $inst [arrival $inst]
}
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach inst $delayed_ends {
    if {[arrival $inst] >= $end_target - $::env(SCAN_END_TOLERANCE)} continue
    lassign [location [$inst findITerm CLK]] x y
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [sta::db_to_sta_pin [$inst findITerm CLK]] \
      -location [list $x $y] -buffer_name port_register_delay -net_name port_register_delay
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $delayed_ends {
  puts [format "scan end delay: %s, %.1f -> %.1f ps, partitions at %.1f ps" [$inst getName] \
    [dict get $end_before $inst] [arrival $inst] $end_target]
}
