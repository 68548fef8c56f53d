# clock arrival at the registers on the paths of each port group, on a DEF after the clock tree, at one corner
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# port delays count from the built tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay inside a hardened block, from the max_clock_tree_path table of its timing view at the
# clock pin's slew. The SRAM views have no such table, so the memories are left out.
set view_tables {}

proc view_table {file cell_name pin_name} {
  global view_tables
  if {![dict exists $view_tables $file]} {
    dict set view_tables $file [read_view_tables $file]
  }
  set tables [dict get $view_tables $file]
  if {![dict exists $tables $cell_name/$pin_name]} {
    return {}
  }
  return [dict get $tables $cell_name/$pin_name]
}

# {cell/pin {slews times}} of the rising max_clock_tree_path tables in a Liberty file, in ps
proc read_view_tables {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split $index ,]
  }

  set tables {}
  set cell ""
  set pin ""
  set state ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
      set state ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set state ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set state ""
    } elseif {[regexp {timing_type\s*:\s*max_clock_tree_path} $line]} {
      set state tree
    } elseif {$state ne "" && [regexp {^\s*cell_rise\s*\(\s*"?(\w+)"?\s*\)} $line -> template]} {
      set state rise
      set index [dict get $templates $template]
    } elseif {$state ne "" && [regexp {^\s*cell_fall\s*\(} $line]} {
      set state tree
    } elseif {$state eq "rise" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
      set index [split $values ,]
    } elseif {$state eq "rise" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
      set slews [lmap value $index {expr {$value * $scale}}]
      set times [lmap value [split $values ,] {expr {$value * $scale}}]
      dict set tables $cell/$pin [list $slews $times]
      set state tree
    }
  }
  return $tables
}

# linear between the table's points and beyond its ends, as the timer does
proc table_value {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# registers and blocks by their clock pins, a block's pins at its clock pin's arrival plus its view's
# insertion delay
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set clock [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  if {$clock eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property $cell is_macro]} {
    dict set sinks $name [list register $clock $arrival $name]
    continue
  }
  set lib_cell [get_lib_cells -of_objects $cell]
  set table [view_table [get_property $lib_cell filename] [get_property $lib_cell name] [get_property $pin lib_pin_name]]
  if {[llength $table]} {
    set slew [get_property $pin slew_max_rise]
    set inside [table_value $table $slew]
    dict set sinks $name [list block $clock [expr {$arrival + $inside}] [get_full_name $pin] $arrival $inside $slew]
  }
}

set limit $::env(SKEW_LIMIT_PS)
set corner $::env(CORNER)
set failed {}
set blocks_reached {}
puts [format "%-10s %-8s %-6s %9s %6s %9s %9s %9s %9s" group corner clock registers blocks mean min max spread]
foreach {group patterns} $::env(PORT_GROUPS) {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    lappend failed "$group matches no port"
    continue
  }

  # sinks a port reaches, by clock
  set reached {}
  set unreached {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set found 0
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $sinks $name]} {
        lassign [dict get $sinks $name] kind clock
        dict set reached $clock $name [dict get $sinks $name]
        if {$kind eq "block"} {
          dict set blocks_reached $name [dict get $sinks $name]
        }
        set found 1
      }
    }
    if {!$found} {
      lappend unreached [get_full_name $port]
    }
  }
  if {![dict size $reached]} {
    lappend failed "$group reaches no register"
    continue
  }
  if {[llength $unreached]} {
    puts "port_skew: $group [llength $unreached] of [llength $ports] ports reach no register ([join $unreached { }])"
  }

  dict for {clock members} $reached {
    set times {}
    set blocks 0
    dict for {name sink} $members {
      lassign $sink kind - arrival
      lappend times $arrival
      if {$kind eq "block"} {
        incr blocks
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set spread [expr {$high - $low}]
    puts [format "%-10s %-8s %-6s %9d %6d %9.1f %9.1f %9.1f %9.1f" $group $corner $clock \
      [expr {[llength $times] - $blocks}] $blocks $mean $low $high $spread]
    if {$spread > $limit} {
      set order [lsort -real -index 2 [dict values $members]]
      lappend failed [format "%s spreads %.1f ps in %s at %s, from %s to %s" $group $spread $clock $corner \
        [lindex $order 0 3] [lindex $order end 3]]
    }
  }
}

dict for {name sink} $blocks_reached {
  lassign $sink - - total pin arrival inside slew
  puts [format "port_skew: %s at %.1f ps is %.1f ps at %s and %.1f ps in the view at %.1f ps slew" \
    $name $total $arrival $pin $inside $slew]
}

if {[llength $failed]} {
  puts "port_skew: FAIL [join $failed {; }]"
  exit 1
}
puts "port_skew: PASS every group within $limit ps at $corner"
