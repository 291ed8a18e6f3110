# Layouts for the GDS antenna check's own test (scripts/antenna_gds.sh): four small top cells built from the
# kit's sg13g2_inv_1 and sg13g2_antennanp, each with the check's expected verdict in its name.
#   pass_short     an inverter with nothing on its input
#   fail_metal1    a 400 um Metal1 wire on the input (ratio about 500 against 200)
#   pass_diode_m1  the same wire, with a diode that the wire itself joins on Metal1
#   fail_diode_m3  a 400 um Metal2 wire on the input, with a diode that joins it only through Metal3: the kit's
#                  deck lets the diode protect the gate, the stricter copy must not
# Run: klayout -b -r scripts/antenna_gds_cases.py -rd out=DIR  (writes DIR/NAME.gds for each case)
import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def um(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


def build(name):
    layout = pya.Layout()
    layout.read(kit)
    top = layout.create_cell(name)
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top.insert(pya.DCellInstArray(inv.cell_index(), pya.DTrans(0, 0)))

    def shape(layer, box):
        top.shapes(layout.layer(*layer)).insert(box)

    if name == "fail_metal1" or name == "pass_diode_m1":
        # inv_1 pin A is Metal1 0.31..0.625 x 1.52..1.85
        shape(METAL1, um(-400.0, 1.55, 0.5, 1.85))
    if name == "pass_diode_m1":
        # antennanp pin A holds Metal1 0.38..0.63 x 1.13..2.68, crossed by the wire at x = -9.5
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(-10.0, 0)))
    if name == "fail_diode_m3":
        shape(VIA1, um(0.40, 1.60, 0.59, 1.79))
        shape(METAL2, um(-400.0, 1.50, 0.70, 1.90))
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(-10.0, 0)))
        # the diode's pin A (local 0.38..0.98 x 2.08..2.68) up to a Metal2 island apart from the wire
        shape(VIA1, um(-9.59, 2.30, -9.40, 2.49))
        shape(METAL2, um(-9.70, 2.20, -9.30, 2.60))
        shape(VIA2, um(-9.59, 2.30, -9.40, 2.49))
        # Metal3 from the island down onto the wire
        shape(METAL3, um(-9.70, 1.50, -9.30, 2.60))
        shape(VIA2, um(-9.59, 1.60, -9.40, 1.79))
    # keep only the top cell and what it uses
    keep = set([top.cell_index()])
    for index in top.called_cells():
        keep.add(index)
    for index in [c.cell_index() for c in layout.each_cell()]:
        if index not in keep and layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    layout.write(os.path.join(out, name + ".gds"))


os.makedirs(out, exist_ok=True)
for case in ("pass_short", "fail_metal1", "pass_diode_m1", "fail_diode_m3"):
    build(case)
    print("wrote", case)
