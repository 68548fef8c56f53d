#!/usr/bin/env python3
# writes the bad floorplan that check_floorplan.py must reject, and a grid log with an open crossing beside it:
# write_bad_floorplan.py OUT.def
import sys
from pathlib import Path

# a square outline, an SRAM off the west edge in R0, a flop left without scan, pins off the inner edge,
# a supply strap on M6 and chains that do not reach their scan outputs
BAD_FLOORPLAN = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 4 ;
    - u_delay.u_macro fakeram7_256x32 + FIXED ( 2000 540 ) N ;
    - held_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - chain_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - chain_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 55000 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 58000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 2000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -60 -30000 ) ( 60 30000 ) + FIXED ( 5400 30000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( held_flop CLK ) ( chain_flop_a CLK ) ( chain_flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_a SI ) + USE SIGNAL ;
    - chain_a ( chain_flop_a QN ) ( held_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_b QN ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( chain_flop_b D ) ( sym_valid D ) + USE SIGNAL ;
END NETS
END DESIGN
"""

Path(sys.argv[1]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[1]).write_text(BAD_FLOORPLAN)

# one crossing of an M5 strap and an SRAM's M4 pin left without a via
BAD_GRID_LOG = "[WARNING PDN-0110] No via inserted between M4 and M5 at (16.632, 10.125) - (16.672, 10.173) on VDD\n"
Path(sys.argv[1]).with_suffix(".log").write_text(BAD_GRID_LOG)
