#!/usr/bin/env python3
"""Bad input for scripts/well_taps.py: a copy of a GDS whose named cell has lost the tap cells that
it places itself in its upper half, so that the wells there have none. Usage: remove_taps.py IN_GDS
CELL OUT_GDS"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[2])
middle = cell.bbox().center().y
removed = [inst for inst in cell.each_inst()
           if inst.cell.name.startswith("TAPCELL") and inst.bbox().bottom > middle]
for inst in removed:
    inst.delete()
layout.write(sys.argv[3])
print(f"removed {len(removed)} tap cells from the upper half of {sys.argv[2]}")
