source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ahb clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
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

# scan enable, held only by the sign-off mode files; the flow leaves it free so that shift paths get hold repair
if {[info exists scan_enable_case]} {
  set_case_analysis $scan_enable_case [get_ports scan_en]
}

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# ingress, captured inside the partitions with no register at the top. The layout's repairs may set
# ingress_margin to ask for more than the budget
set ingress_delay 650
if {[info exists ingress_margin]} {
  set ingress_delay [expr {$ingress_delay + $ingress_margin}]
}
set_input_delay {*}$core -max $ingress_delay [get_ports {in_valid in_soft_i[*] in_soft_q[*] in_channel[*]}]
set_input_delay {*}$core -min 50 [get_ports {in_valid in_soft_i[*] in_soft_q[*] in_channel[*]}]
set_output_delay {*}$core -max 650 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress
set_output_delay {*}$core -max 450 [get_ports {out_valid out_data[*] out_channel[*] out_sop}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_channel[*] out_sop}]
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 50 [get_ports out_ready]

# ahb-lite
set_input_delay {*}$ahb -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb -min 50 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$ahb -max 1000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# scan: chains 0 to 18 shift in clk and chain 19 in hclk, and the enable reaches both domains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 300 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 5 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$ahb -max 750 [get_ports {scan_in[19]}]
set_input_delay {*}$ahb -min 5 [get_ports {scan_in[19]}]
set_input_delay {*}$ahb -min 5 [get_ports scan_en] -add_delay
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ahb -max 750 [get_ports {scan_out[19]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[19]}]

# the enable switches between shift and capture on the shift clock, and the shift mode times it as data at
# that period; its tree is not sized for the core period, so the flow checks only its hold, and the
# function mode holds it at 0. The timing views are written with scan_enable_arcs set, so that they keep
# its setup arcs for the chip's shift mode
if {![info exists scan_enable_case] && ![info exists scan_enable_arcs]} {
  set_false_path -setup -from [get_ports scan_en]
}

# the reset inputs are asynchronous and pass two-flop synchronizers, so their paths are bounded
# by a period of the synchronizing clock rather than timed against it, and carry no hold check
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# settings and status cross between clk and hclk through holding registers and toggle handshakes,
# whose data stays still for at least two cycles of the receiving clock; the crossings are bounded
# by one core period so that the data settles before the synchronized toggle arrives
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
