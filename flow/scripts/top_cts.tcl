# the bank channels' groups only steer placement; the tree's buffers and the later repairs need none
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the partitions' clock pins leave the net too, and get a matched branch of their own after the tree
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} continue
  set pin [get_pins [$inst getName]/$::env(CLOCK_PORT)]
  lappend ::partition_clock_pins [get_full_name $pin]
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}
puts "partition clock pins taken off the tree: [llength $::partition_clock_pins]"
