# The partitions' clock pins are left off the tree builder's net, which gave the two east partitions
# 49 ps more wire than the west pair. They get a branch of their own: a trunk from the clock port to a
# root in the middle of the spine, one arm for each pair, placed as mirror images, and a leaf beside
# each partition's pin. Delay stages ahead of the tree builder's root, or of the partition root, then
# bring the partitions' registers, at their pins' arrival plus the insertion delay of their view, to
# CLOCK_PARTITION_LAG after the mean arrival of the top's registers on the free clock, which hold its port
# registers; the registers behind clock gates, which the tree brings up to 40 ps later, are left out of that
# mean. The lag gives the ingress, which crosses the die into the east pair, some of the cycle.
source [file join [file dirname [info script]] view_latency.tcl]

set block [ord::get_db_block]
set buffer_cell $::env(CTS_BUF_LIST)
set delay_cell $::env(CLOCK_DELAY_CELL)
set clock_net [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# a leaf beside each partition clock pin, on the spine's side of it
foreach name $::partition_clock_pins {
  connect_pin [get_full_name $clock_net] [get_pins $name]
}
set arm_offset $::env(CLOCK_ARM_OFFSET)
set pins {}
foreach name $::partition_clock_pins {
  lassign [location [$block findITerm $name]] x y
  lappend pins [list $name $x $y]
}
set centre_x [mean [lmap pin $pins {lindex $pin 1}]]
set centre_y [mean [lmap pin $pins {lindex $pin 2}]]
set leaves {west {} east {}}
foreach pin $pins {
  lassign $pin name x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set direction [expr {$side eq "west" ? 1 : -1}]
  set leaf [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
    -location [list [expr {$x + $direction * $arm_offset}] $y] -buffer_name partition_clock_leaf \
    -net_name partition_clock_leaf]
  dict lappend leaves $side [list [get_full_name $leaf]/A $x]
}

# root in the middle of the spine, one arm for each pair, mirrored. The block buffer stands on the
# spine's centre and leaves only M6 for wires across it, where the trunk and the west arm both crossed
# to a root on its east side and overflowed global routing by two tracks (run t32), so a macro on the
# centre puts the root against its west edge, and only the east arm crosses
set root_x $centre_x
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set y_min [ord::dbu_to_microns [$box yMin]]
  set y_max [ord::dbu_to_microns [$box yMax]]
  if {$centre_x > $x_min && $centre_x < $x_max && $centre_y > $y_min && $centre_y < $y_max} {
    set root_x [expr {$x_min - $arm_offset}]
  }
}
set leaf_inputs [lmap {side members} $leaves {lmap member $members {lindex $member 0}}]
set root [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [concat {*}$leaf_inputs]] \
  -location [list $root_x $centre_y] -buffer_name partition_clock_root -net_name partition_clock]
set arms {}
dict for {side members} $leaves {
  set direction [expr {$side eq "west" ? 1 : -1}]
  set arm_x [expr {[mean [lmap member $members {lindex $member 1}]] + $direction * $arm_offset}]
  lappend arms [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
    -location [list $arm_x $centre_y] -buffer_name partition_clock_$side -net_name partition_clock_$side]
}

lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]
set trunk [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [get_full_name $root]/A] \
  -location [list [expr {$port_x + $arm_offset}] $port_y] -buffer_name partition_clock_trunk \
  -net_name partition_clock_trunk]

# repeaters on the long wires, evenly spaced, so that every segment is at most CLOCK_SEGMENT long
proc repeat_wire {driver load} {
  set block [ord::get_db_block]
  lassign [location [$block findITerm [get_full_name $driver]/Y]] from_x from_y
  lassign [location [$block findITerm [get_full_name $load]/A]] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $::env(CLOCK_SEGMENT))) - 1}]
  set next $load
  for {set i $count} {$i >= 1} {incr i -1} {
    set fraction [expr {double($i) / ($count + 1)}]
    set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
    set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
    set next [insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins [get_full_name $next]/A] \
      -location [list $x $y] -buffer_name partition_clock_repeater -net_name partition_clock_repeater]
  }
}
repeat_wire $trunk $root
foreach arm $arms {
  repeat_wire $root $arm
}

# registers of the partitions against the top's own, at the slow corner
set ::view_tables {}
proc partition_arrival {} {
  set totals {}
  foreach name $::partition_clock_pins {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */[get_property $lib_cell name]_slow.lib]
    if {![dict exists $::view_tables $view]} {
      dict set ::view_tables $view [read_view_tables $view]
    }
    set table [dict get $::view_tables $view [get_property $lib_cell name]/[get_property $pin lib_pin_name]]
    set inside [table_value $table [get_property $pin slew_max_rise]]
    lappend totals [expr {[get_property $pin arrival_max_rise] + $inside}]
  }
  return $totals
}

# the top's registers on the free clock, which hold its port registers; those behind clock gates come later
proc gated {pin} {
  set net [get_nets -of_objects $pin]
  while {[llength [set driver [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      return 1
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

proc top_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || [gated $pin]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  mean $arrivals
}

set clock [get_clocks $::env(CLOCK_PORT)]
set tree_roots [lmap pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  if {[get_full_name $pin] eq "[get_full_name $trunk]/A"} continue
  get_full_name $pin
}]
set step_limit 16
set last_early ""
for {set step 0} {$step <= $step_limit} {incr step} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set totals [partition_arrival]
  set target [expr {[top_arrival $clock] + $::env(CLOCK_PARTITION_LAG)}]
  set early [expr {$target - [mean $totals]}]
  puts [format "partition clock branch: step %d, partitions at %s ps, target %.1f ps" \
    $step [join [lmap total $totals {format %.1f $total}] " "] $target]
  if {abs($early) < $::env(CLOCK_BALANCE_TOLERANCE)} break
  if {$last_early ne "" && $early * $last_early < 0} break
  if {$step == $step_limit} {
    error "partition clock branch: partitions still [format %.1f $early] ps early after $step_limit steps"
  }
  set last_early $early

  # delay the early side, ahead of the partition root or of the tree builder's root
  if {$early > 0} {
    set loads [list [get_full_name $root]/A]
  } else {
    set loads $tree_roots
  }
  lassign [location [$block findITerm [lindex $loads 0]]] load_x load_y
  set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] \
    -location [list [expr {$load_x + ($early > 0 ? -2.0 : 2.0)}] $load_y] -buffer_name clock_delay \
    -net_name clock_delay]
  if {$early <= 0} {
    set tree_roots [list [get_full_name $delay]/A]
  }
}

source [file join [file dirname [info script]] scan_ends.tcl]
source [file join [file dirname [info script]] scan_end_delay.tcl]

# the repairs from here on ask the ingress for INGRESS_MARGIN more than its budget
set ::ingress_margin $::env(INGRESS_MARGIN)
source [file join [file dirname [info script]] cts_post.tcl]
