#!/usr/bin/env python3
# writes a copy of a final netlist in which the first register behind a clock gate is clocked from the clock
# port instead, as if its gate had been left out
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from free_registers import REGISTER, clock_source, netlist_cells

source, target, clock = sys.argv[1:4]
cells, driver = netlist_cells(source)
register = next((name for name, (cell, pins) in sorted(cells.items())
                 if REGISTER.match(cell) and clock_source(cells, driver, pins)[0] == "gate"), None)
if register is None:
    sys.exit("ungate: no register sits behind a clock gate")

text = Path(source).read_text()
instance = re.search(re.escape(register) + r"\s*\(", text)
pin = re.compile(r"\.CLK\(\s*\\?\S+?\s*\)").search(text, instance.end())
Path(target).write_text(text[:pin.start()] + f".CLK({clock})" + text[pin.end():])
print(f"ungate: {register} clocked from {clock}")
