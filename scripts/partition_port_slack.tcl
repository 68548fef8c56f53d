# worst slack through each port group of the partition alone, at one mode and corner, from its routed
# netlist and parasitics, with the port delays that the constraints give the group; the partition's side
# of the port budgets
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fec_quad
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set mode $::env(MODE)
set corner $::env(CORNER)
proc ps {value} {
  if {![regexp {^-?[0-9.]+$} $value]} {
    return "-"
  }
  format %.1f $value
}
proc worst_through {ports side} {
  set paths [find_timing_paths -through $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  ps [get_property [lindex $paths 0] slack]
}

# port groups
set groups {}
set file [open $::env(GROUPS_FILE)]
foreach line [split [read $file] \n] {
  if {![string match #* $line] && [llength $line]} {
    dict set groups [lindex $line 0] [lrange $line 2 end]
  }
}
close $file

# every port but the clock's in one group, and a port for every pattern
set members {}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "port group $group: no port matches $pattern"
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $members $name] && [dict get $members $name] ne $group} {
        error "port $name is in groups [dict get $members $name] and $group"
      }
      dict set members $name $group
    }
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $members [get_full_name $port]]} {
    error "port [get_full_name $port] is in no port group"
  }
}

# port delays as the session holds them, from the constraints that it writes out, read back in an
# interpreter that keeps the delays and ignores every other command
set written [file rootname $::env(CSV_FILE)].sdc
write_sdc -no_timestamp -digits 4 $written
set held {}
proc hold_delay {direction value args} {
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach port [lindex $args end] {
    foreach side $sides {
      dict lappend ::held $direction,$side,$port $value
    }
  }
}
set reader [interp create -safe]
$reader eval {proc unknown {args} {}}
foreach command {get_ports get_pins get_clocks} {
  $reader alias $command lindex
}
$reader alias set_input_delay hold_delay input
$reader alias set_output_delay hold_delay output
set file [open $written]
$reader eval [read $file]
close $file
interp delete $reader

# one delay a group for each direction and side
proc group_delay {group direction side} {
  set values {}
  dict for {port group_of} $::members {
    if {$group_of eq $group && [dict exists $::held $direction,$side,$port]} {
      lappend values {*}[dict get $::held $direction,$side,$port]
    }
  }
  set values [lsort -real -unique $values]
  if {[llength $values] > 1} {
    error "port group $group holds several $side $direction delays: [join [lmap value $values {format %g $value}] {, }]"
  }
  expr {[llength $values] ? [format %g [lindex $values 0]] : "-"}
}

set rows {}
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  set setup [worst_through $ports max]
  set hold [worst_through $ports min]
  set delays [lmap {direction side} {input max input min output max output min} {group_delay $group $direction $side}]
  puts [format "%-6s %-3s %-9s setup %8s hold %8s" $mode $corner $group $setup $hold]
  lappend rows [list $mode $corner $group $setup $hold {*}$delays]
}

set csv [open $::env(CSV_FILE) w]
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv
