"""Writes a GDS that breaks the antenna rules: the kit's sg13g2_inv_1 with a 0.25 um wide Metal1 wire of
200 um on its input, 50 um2 or over 200 times its gate area, and no diode. With -rd length=10 the wire
is 10 um long (a ratio of about 10) and the GDS passes.

Run as: klayout -zz -r tests/faults/antenna_probe.py -rd output=GDS [-rd length=UM]  (top cell antenna_probe)
"""
import os

import pya as db

layout = db.Layout()
layout.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                         "sg13g2_stdcell.gds"))
top = layout.create_cell("antenna_probe")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
metal1 = layout.layer(8, 0)
# From the west into the input pin's Metal1 (0.31 to 0.625 um, 1.52 to 1.85 um).
wire = float(globals().get("length", "200"))
top.shapes(metal1).insert(db.DBox(0.5 - wire, 1.55, 0.5, 1.80))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output, options)
