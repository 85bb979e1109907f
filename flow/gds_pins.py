"""Pin shapes of the top cell copied from datatype 16 to the drawing datatype 20."""
import sys

import klayout.db as db

# The stream puts the block's pins on the pin datatype alone, and a wire of
# the chip's top level that ends on such a pin would then stop short of any
# metal; sky130's metals are layers 67 to 72.
source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source}: no cell {top_name}")
copied = 0
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
if copied == 0:
    sys.exit(f"{source}: no pin shapes in {top_name}")
layout.write(target)
print(f"{copied} pin shapes copied to datatype 20")
