# the layout tool's own commands for the metal-only ECO, sourced by flow/scripts/metal_eco.tcl

# routing layers that the routers keep to for these nets; ways into pins may leave them
proc metal_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# detailed routing without timing, since the scratch session reads no Liberty
proc metal_detailed_route {report} {
  detailed_route -no_timing -output_drc $report -verbose 1
}

# the router's checker over the whole layout, then opens, dead ends and rings by metal alone; returns the count of
# wiring faults
proc metal_check {report} {
  detailed_route -check_only -output_drc $report
  return [check_wiring]
}
