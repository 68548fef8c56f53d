# the layout tool's own repair of a routed level on extracted parasitics, sourced by flow/scripts/routed_repair.tcl:
# rounds of setup and hold repair, each routed and extracted again and taken back when it loses. The top has
# eight times its cells' area free, so speed is priced at 20 (the tool's own advice is 10 to 30 where area counts
# for little), and at a narrow miss the rounds also take small gains, shorten late nets that go round and move
# the clocks of late registers
proc routed_timing_repair {rules setup_margin hold_margin} {
  set_opt_config -area_per_period 20
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -more_rounds -all_gains
}

# routing layers that the routers and repairs keep these nets to, and the nets behind buffers added later
proc route_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
