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
