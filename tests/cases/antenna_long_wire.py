# expect: FAIL Ant.b_Metal2
# An inverter whose input takes 800 um of Metal2 and no diode: the strict antenna check must fail
# it on the Metal2 ratio. Written with KLayout; the kit's cell is read at run time, not copied.
import os
import sys

import klayout.db as db

out = sys.argv[1]
layout = db.Layout()
layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
# the inverter's input pin is the Metal1 box (0.31, 1.52; 0.625, 1.85)
top.shapes(metal1).insert(db.Box(310, 1520, 625, 1850))
top.shapes(via1).insert(db.Box(370, 1590, 560, 1780))
top.shapes(metal2).insert(db.Box(300, 1585, 800300, 1785))
layout.write(out)
print(f"bad case: {out}, sg13g2_inv_1 input on 800 um of Metal2")
