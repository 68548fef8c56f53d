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
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] ../flow/scripts/view_latency.tcl]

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
