# every data input keeps a buffer of its own at the port; timing-driven placement had put an inverter pair
# in place of the one on out_ready, and repair at global route then took that out too
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer]
    puts "port buffer added on [$port getName]"
  }
  $inst setDoNotTouch 1
}

# every output that logic drives keeps a buffer of its own at the port as well; repair had rebuilt the one on
# ahb_hrdata[8] into the OR gate ahead of it, which then drove the port. The scan outputs come from their flops,
# and the constant outputs from tie cells that drive other constant pins too.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    set driver [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer]
    puts "port buffer added on [$port getName]"
  }
  $driver setDoNotTouch 1
}

# the nets from the ports and between the partitions run up to 400 um, so their repeaters are placed for
# timing here, ahead of the clock tree, where repair_design alone buffers them for slew
source [file join [file dirname [info script]] ingress_layers.tcl]
repair_timing_helper -setup

# spare groups that the placement repair left without logic in reach, before detailed placement
set ::spare_reach_late 1
source [file join [file dirname [info script]] spare_reach.tcl]
