# an SRAM clock pin on the free clock net is taken off it while the tree is built, so that the tree
# builder gives it no macro tree of its own; it joins the register tree afterwards. A pin behind its own
# clock gate stays there: the gate is the register tree's sink, and the gated net reaches the pin alone.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [get_property [get_cells -of_objects $driver] is_clock_gate]} {
      puts "sram clock pin behind a clock gate: [get_full_name $pin]"
      continue
    }
    lappend ::sram_clock_pins [get_full_name $pin]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
