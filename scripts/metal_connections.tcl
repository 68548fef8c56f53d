# each connection of the metal fix on the routed layout at one corner: the new wire of each changed net, and the
# delay from each tapped net's driver through the spares to the changed load, against the budget of a spare fix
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

set block [ord::get_db_block]
set budget $::env(BUDGET_PS)

# the fix's list: spares and the changed load
set spares {}
set channel [open $::env(MANIFEST)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    spare { lappend spares [lindex $line 1] [lindex $line 3] }
    load { set load_pin "[lindex $line 1]/[lindex $line 2]" }
  }
}
close $channel

# new wire by net, from the stage's route log
set new_wire {}
set channel [open $::env(ROUTE_LOG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^metal route: length (\S+) ([0-9.]+) um, ([0-9.-]+) um new} $line -> net length gained]} {
    dict set new_wire $net $gained
  }
}
close $channel
if {[dict size $new_wire] == 0} {
  error "no wire lengths in $::env(ROUTE_LOG)"
}

# pins and arrival times of the worst path through a pin to the load, input pins included
proc path_rows {through} {
  global load_pin
  sta::redirect_string_begin
  report_checks -path_delay max -through [get_pins $through] -to [get_pins $load_pin] -fields {input_pin} -digits 2
  set report [sta::redirect_string_end]
  set rows {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time name]} {
      lappend rows $name $time
    }
  }
  return $rows
}

proc row_time {rows index} {
  return [lindex $rows [expr {2 * $index + 1}]]
}

proc row_index {rows pin} {
  set index 0
  foreach {name time} $rows {
    if {$name eq $pin} { return $index }
    incr index
  }
  return -1
}

# each spare stage: the wire in from the driver of each input, the spare, and the wire out to its load
set failed 0
set worst 0.0
foreach {inst role} $spares {
  set output "$inst/Y"
  set output_net [[[$block findInst $inst] findITerm Y] getNet]
  foreach iterm [[$block findInst $inst] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[string match spare_g*_zero_* [$net getName]] || [string match spare_g*_one_* [$net getName]]} continue
    set input "$inst/[$mterm getName]"
    set rows [path_rows $input]
    set at_input [row_index $rows $input]
    set at_output [row_index $rows $output]
    if {$at_input < 1 || $at_output != $at_input + 1 || $at_output + 1 >= [llength $rows] / 2} {
      puts "metal_connections: FAIL no path from the driver of $input through $output to $load_pin"
      incr failed
      continue
    }
    set start [row_time $rows [expr {$at_input - 1}]]
    set wire_in [expr {[row_time $rows $at_input] - $start}]
    set gate [expr {[row_time $rows $at_output] - [row_time $rows $at_input]}]
    set wire_out [expr {[row_time $rows [expr {$at_output + 1}]] - [row_time $rows $at_output]}]
    set stage [expr {$wire_in + $gate + $wire_out}]
    set worst [expr {max($worst, $stage)}]
    foreach name [list [$net getName] [$output_net getName]] {
      if {![dict exists $new_wire $name]} {
        puts "metal_connections: FAIL no wire length for $name"
        incr failed
      }
    }
    puts [format "stage %-16s %-4s %-10s in %5.2f um %5.1f ps, gate %5.1f ps, out %-20s %5.2f um %5.1f ps, %6.1f ps" \
      $role [$mterm getName] [$net getName] [dict get $new_wire [$net getName]] $wire_in $gate [$output_net getName] \
      [dict get $new_wire [$output_net getName]] $wire_out $stage]
    if {$stage > $budget} {
      puts "metal_connections: FAIL stage $role from [$net getName] takes [format %.1f $stage] ps, over $budget ps"
      incr failed
    }
  }
}
report_checks -path_delay min_max -to [get_pins $load_pin] -format end
puts [format "metal_connections: worst stage %.1f ps against %s ps, %d failed" $worst $budget $failed]
exit [expr {$failed > 0}]
