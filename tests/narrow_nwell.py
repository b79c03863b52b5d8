"""Writes a GDS whose only shape is an NWell 0.3 um wide (the kit's NW.a asks
for 0.62 um), the bad input on which make extra-rules-fails expects
flow/extra_rules.py to fail.

    narrow_nwell.py OUT_GDS
"""
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(__doc__)
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("bad")
cell.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 300, 5000))
layout.write(sys.argv[1])
