# expect: FAIL antenna_gds: 2 gates over the ratio
# A bad GDS for the antenna check: one queue SRAM with a 250 um Metal2 wire from its A_ADDR[4] pin
# and no diode, about 65 um2 of metal against the pin's 0.2 um2 of gate, over the ratio of 200.
# A_ADDR[5] gets a 5 um stub, which stays under it. Run by KLayout with -rd sram_gds=... -rd
# out=...; the SRAM's cell is read from the kit's GDS at run time.
import pya

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
METAL2 = (10, 0)
# Pin shapes on the SRAM's south edge, from its LEF, in um
PINS = {"A_ADDR[4]": (304.64, 304.9), "A_ADDR[5]": (303.62, 303.88)}

layout = pya.Layout()
layout.read(sram_gds)  # noqa: F821, set by -rd
macro = layout.cell(SRAM)
if macro is None:
    raise SystemExit(f"antenna_long_wire: no cell {SRAM} in {sram_gds}")  # noqa: F821
top = layout.create_cell("ptm")
top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans()))
metal2 = layout.layer(*METAL2)


def um(value):
    return int(round(value / layout.dbu))


for pin, length in (("A_ADDR[4]", 250.0), ("A_ADDR[5]", 5.0)):
    x0, x1 = PINS[pin]
    top.shapes(metal2).insert(pya.Box(um(x0), um(-length), um(x1), um(0.26)))
layout.write(out)  # noqa: F821, set by -rd
