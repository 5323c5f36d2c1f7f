# Pin shapes of a partition's GDS as drawn metal

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Copy each metal layer's pin shapes (datatype 16) to its drawing datatype
# (20), since the top's wires reach a lane pin only where drawn metal is
copied = 0
for number in (68, 69, 70, 71, 72):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    sys.exit("pin_shapes: no pin shapes in " + source)
# Write no time stamps, so that an unchanged layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"pin_shapes: {copied} pin shapes copied to drawing in {target}")
