# Port shapes of a GDS also drawn on their metal layer
#
# The flow streams a port's shape to the pin datatype (251) alone. The deck and the top's
# router read only the drawn datatype (0), so a via from the top could land beside the
# metal. Run as: klayout -zz -r pin_shapes.py -rd input=IN.gds -rd output=OUT.gds

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

if copied == 0:
    raise RuntimeError(f"pin shapes: no shape on datatype {PIN_DATATYPE} in {top.name}")
layout.write(output)
print(f"pin shapes: {copied} shapes of {top.name} copied to datatype {DRAWN_DATATYPE}")
