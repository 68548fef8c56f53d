#!/usr/bin/env python3
# writes a netlist that the loadless check must reject: write_bad_netlist.py FINAL.v OUT.v
import sys
from pathlib import Path

# one inverter on the reset input with its output on a net of its own that nothing reads
text = Path(sys.argv[1]).read_text()
end = text.rindex("endmodule")
cell = " wire loadless_probe_out;\n INVx2_ASAP7_75t_R loadless_probe (.A(rst_n),\n    .Y(loadless_probe_out));\n"

Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(text[:end] + cell + text[end:])
