source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# scan enable, held only by the sign-off mode files; the flow leaves it free so that shift paths get hold repair
if {[info exists scan_enable_case]} {
  set_case_analysis $scan_enable_case [get_ports scan_en]
}

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers; each group keeps half of the slack that
# flat timing measured across both levels (run t33, the ingress again from run t50), the room flags a quarter at each end
set outside [at_mean_arrival clk]

# ingress, captured by registers at the pins; the earliest arrival is the top port's own
set_input_delay {*}$outside -max 855 [get_ports {in_valid in_soft_i[*] in_soft_q[*] in_channel[*]}]
set_input_delay {*}$outside -min 50 [get_ports {in_valid in_soft_i[*] in_soft_q[*] in_channel[*]}]

# ready loop
set_output_delay {*}$outside -max 790 [get_ports in_ready]
set_output_delay {*}$outside -max 775 [get_ports in_room]
set_output_delay {*}$outside -min 0 [get_ports {in_ready in_room}]
set_input_delay {*}$outside -max 720 [get_ports {in_peer_room[*] in_hold}]
set_input_delay {*}$outside -min 5 [get_ports {in_peer_room[*] in_hold}]

# symbols to the deinterleaver, registered at the pins
set_output_delay {*}$outside -max 525 [get_ports {sym_valid sym_channel[*] sym_data[*] sym_frame_start sym_mode[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_valid sym_channel[*] sym_data[*] sym_frame_start sym_mode[*]}]

# reset, registered at the pin
set_input_delay {*}$outside -max 705 [get_ports rst_n]
set_input_delay {*}$outside -min 50 [get_ports rst_n]

# settings and partition number, from top registers or ties
set_input_delay {*}$outside -max 610 [get_ports {cfg_enable[*] cfg_qam256[*] quad_id[*]}]
set_input_delay {*}$outside -min 5 [get_ports {cfg_enable[*] cfg_qam256[*] quad_id[*]}]

# status to the top counters
set_output_delay {*}$outside -max 565 [get_ports {stat_locked[*] stat_slip[*] stat_frame[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_locked[*] stat_slip[*] stat_frame[*]}]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 5 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# the enable switches between shift and capture on the shift clock, and the shift mode times it as data at
# that period; its tree is not sized for the core period, so the flow checks only its hold, and the
# function mode holds it at 0. The timing views are written with scan_enable_arcs set, so that they keep
# its setup arcs for the top's shift mode, and the top's flow constraints leave that setup out at its port
if {![info exists scan_enable_case] && ![info exists scan_enable_arcs]} {
  set_false_path -setup -from [get_ports scan_en]
}
