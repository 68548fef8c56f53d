# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 over the whole partition, the SRAMs included;
# the M5 straps are the pins that the top's grid reaches with its via stacks
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# the offset keeps every strap edge off the ends of the SRAMs' M4 pins, since a strap that overlaps a pin's end by
# less than a via leaves that crossing open
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.36 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' supply pins run east-west on M4 and meet the M5 straps
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}
