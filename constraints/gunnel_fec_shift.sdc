source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]

# scan_en is a data input here, since the tester switches it between shift and capture on the shift clock

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port at 30% of the shift period each way, on the clock of the registers behind it
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[19]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[19]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni [concat rst_n hresetn [lmap ahb_port $ahb_inputs {get_name $ahb_port}]]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni [lmap ahb_port $ahb_outputs {get_name $ahb_port}]} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 5 $core_inputs
set_input_delay {*}$ahb -max 3000 $ahb_inputs
set_input_delay {*}$ahb -min 5 $ahb_inputs
set_input_delay {*}$ahb -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$ahb -min 5 [get_ports scan_en] -add_delay

# the data inputs are launched by the same outside registers as in function, so they arrive no earlier
# than there; only the scan ports, driven by the tester or the chip's chains, keep 5 ps
set_input_delay {*}$core -min 50 [get_ports {in_valid in_soft_i[*] in_soft_q[*] in_channel[*] out_ready}]
set_input_delay {*}$ahb -min 50 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]

set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$ahb -max 3000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# the reset inputs are asynchronous and pass two-flop synchronizers, so their paths are bounded
# by the shift period rather than timed against it, and carry no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# the domains stay apart in shift as in function: bounded, with no hold check between them
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
