#!/usr/bin/env python3
# ============================================================================
# add_shape.py : a GDS with one shape added on Activ
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
activ = layout.layer(1, 0)
top.shapes(activ).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
