# one level in one mode from its routed netlist, parasitics and timing views at SS, TT and FF, with the
# constraints given: worst slack by corner, port and clock pair, and, where asked, the constraints as read
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# the project's port delays refer to the clock arrival on the routed wires, and a load set by the
# constraints counts only once the parasitics are read after it; both kinds are read the same way. One
# extraction serves every corner, but a SPEF read without a corner annotates the first one only.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics $corners

proc ps {value} {
  if {![regexp {^-?[0-9.]+(e-?[0-9]+)?$} $value]} {
    return "-"
  }
  format %.2f $value
}
proc worst {corner side args} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "-"
  }
  ps [get_property [lindex $paths 0] slack]
}

# constraints as read, with the ports and the clock arrival at each reference pin for the hand-off file
if {[info exists ::env(RAW_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(RAW_SDC)
  set facts [open $::env(FACTS_FILE) w]
  foreach port [get_ports *] {
    puts $facts "port [get_full_name $port] [get_property $port direction]"
  }
  set raw [open $::env(RAW_SDC)]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $raw]]]
  close $raw
  foreach reference $pins {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $name in $corner"
      }
      puts $facts "reference $name $clock $corner $early $late"
    }
  }
  close $facts
}

set csv [open $::env(SLACK_FILE) w]
puts $csv "check,corner,item,slack_ps"
foreach corner $corners {
  puts $csv "setup,$corner,design,[worst $corner max]"
  puts $csv "hold,$corner,design,[worst $corner min]"
}

# through each port, setup at SS and hold at FF
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set ends [list -from $port]
  } else {
    set ends [list -to $port]
  }
  puts $csv "setup,SS,port $name,[worst SS max {*}$ends]"
  puts $csv "hold,FF,port $name,[worst FF min {*}$ends]"
}

# between every pair of clocks, which covers the crossings and their bounds
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set pair "clocks [get_name $from] to [get_name $to]"
    puts $csv "setup,SS,$pair,[worst SS max -from $from -to $to]"
    puts $csv "hold,FF,$pair,[worst FF min -from $from -to $to]"
  }
}
close $csv
