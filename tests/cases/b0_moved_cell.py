#!/usr/bin/env python3
"""B0 GDS with one standard cell moved"""

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# Shift the first placed logic cell by one 54 nm site
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        shift = db.Trans(int(round(0.054 / layout.dbu)), 0)
        instance.transform(shift)
        print(f"moved {instance.cell.name} by 54 nm")
        break
else:
    raise SystemExit("no standard cell instance found")
layout.write(target)
