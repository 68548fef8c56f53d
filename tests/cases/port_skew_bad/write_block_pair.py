#!/usr/bin/env python3
# writes a partition and a top register on one clock and one input, which port_skew.tcl must reject with
# the partition's view: write_block_pair.py OUT.def OUT.sdc
import sys
from pathlib import Path

# the clock reaches the register and the partition's pin directly, so the partition's pin registers lag
# the register by the whole insertion delay of its view
BLOCK_PAIR = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 100000 ) ;
COMPONENTS 2 ;
    - u_quad0 fec_quad + FIXED ( 1080 1080 ) N ;
    - in_valid_register DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 45000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 55000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 41000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_quad0 clk ) ( in_valid_register CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_quad0 in_valid ) ( in_valid_register D ) + USE SIGNAL ;
END NETS
END DESIGN
"""

CONSTRAINTS = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 500 [get_ports in_valid]
"""

Path(sys.argv[1]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[1]).write_text(BLOCK_PAIR)
Path(sys.argv[2]).write_text(CONSTRAINTS)
