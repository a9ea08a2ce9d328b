import pya

# The kit's DRC reads metal on the drawing datatype (0) alone. Each pin shape of
# the top cell (datatype 2) is copied there, so that the deck sees the metal of
# every pin, whatever the stream's layer map writes.
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for number in (8, 10, 30, 50, 67, 126, 134):
    pins = layout.find_layer(number, 2)
    if pins is None:
        continue
    drawing = layout.layer(number, 0)
    region = pya.Region(top.shapes(pins)).merged()
    copied += region.count()
    top.shapes(drawing).insert(region)
layout.write(target)
print(f"gds pins: {copied} pin shapes copied to the drawing datatype")
