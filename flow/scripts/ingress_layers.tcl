# the ingress crosses the die from the west edge to all four partitions in one cycle, so its nets, with the
# repeaters on them, keep to the upper layers, whose wires are the least resistive of the signal layers
source $::env(ROUTE_HOOKS)

set ingress_nets {}
set pending {}
foreach port [get_ports $::env(INGRESS_PORTS)] {
  lappend pending [get_nets -of_objects $port]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[get_full_name $net] in $ingress_nets} continue
  lappend ingress_nets [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    }
  }
}
route_layers $::env(INGRESS_LAYERS) [get_nets $ingress_nets]
puts "ingress layers: [llength $ingress_nets] nets on $::env(INGRESS_LAYERS)"
