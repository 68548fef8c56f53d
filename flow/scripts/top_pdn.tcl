# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh from the M1 and M2 rails up to M9, one layer at a time, with the top's pins on M9; at the 10.8 um
# pitch of M6 and 21.6 um above it, the block buffer and the partitions, which each draw their current through
# one place of their supply pins, dropped 4.7% and 2.4%, mostly in the M5 to M6 vias and the M6 and M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
set m6_strap {-layer M6 -width 0.288 -spacing 0.096 -offset 0.513}
set wide_cuts {-cut_pitch {0.114 0.114}}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core {*}$m6_strap -pitch 10.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# a stack from M5 straight to M8 leaves M6 landing pads as tall as the M8 strap, over the M6 maximum width, so every
# layer from M6 up has straps of its own; the vias above M6 need wider cut pitches than the defaults
add_pdn_connect -grid core -layers {M6 M7} {*}$wide_cuts
add_pdn_connect -grid core -layers {M7 M8} {*}$wide_cuts
add_pdn_connect -grid core -layers {M8 M9} {*}$wide_cuts

# the memories' supply pins run east-west on M4 under the M5 straps
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 0
add_pdn_connect -grid banks -layers {M4 M5}

# the block buffer takes its current through the M5 straps over it alone, so they stand closer there
define_pdn_grid -name block_buffer -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid block_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid block_buffer -layers {M4 M5}
add_pdn_connect -grid block_buffer -layers {M5 M6}

# the partitions' M5 straps meet M6 straps twice as close as the core's, since no top wiring runs there
define_pdn_grid -name partitions -macro -cells fec_quad -voltage_domains CORE -halo 0
add_pdn_stripe -grid partitions {*}$m6_strap -pitch 5.4
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} {*}$wide_cuts
