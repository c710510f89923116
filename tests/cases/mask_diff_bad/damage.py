#!/usr/bin/env python3
"""Copy of a block's GDS with one shape added on M6 and one on M3."""
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# Each shape goes where its layer is empty, so that the XOR sees all of it
for layer, datatype in ((60, 0), (30, 0)):
    index = layout.find_layer(layer, datatype)
    box = kdb.DBox(20.0, 20.0, 21.0, 20.2)
    while not kdb.Region(top.begin_shapes_rec_touching(index, box.enlarged(0.1, 0.1))).is_empty():
        box = box.moved(0.5, 0.5)
    top.shapes(index).insert(box)
    print("added %d/%d %s" % (layer, datatype, box))

layout.write(target)
