# worst slack through each port group of the partition alone, at one mode and corner, from its routed
# netlist and parasitics; the partition's side of the port budgets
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

set groups {
  ingress {in_valid in_soft_i* in_soft_q* in_channel*}
  ready in_ready
  room in_room
  peers {in_peer_room* in_hold}
  symbols sym_*
  settings {cfg_* quad_id*}
  status stat_*
  reset rst_n
  scan {scan_en scan_in* scan_out*}
}
set csv [open $::env(CSV_FILE) w]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set setup [worst_through $ports max]
  set hold [worst_through $ports min]
  puts [format "%-6s %-3s %-9s setup %8s hold %8s" $mode $corner $group $setup $hold]
  puts $csv [join [list $mode $corner $group $setup $hold] ,]
}
close $csv
