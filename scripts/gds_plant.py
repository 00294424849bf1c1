# A copy of a GDS with one 1 um box on Activ (1/0) in its top cell, as a bad input for the
# layer comparison. Run by klayout -b with input and output set by -rd.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
top.shapes(layout.layer(1, 0)).insert(pya.DBox(0, 0, 1, 1))
layout.write(output)
