"""Layouts for the fault test of the strict antenna check.

Writes two small layouts to the folder given as the first argument, each
holding one history macro (read from the kit at run time, not copied into
the repository) with a long Metal4 wire hung on its input B_ADDR[5]:

  antenna_bare.gds     the wire alone: the macro's gate behind the pin sees
                       about 500 um2 of Metal per um2 of gate, above the
                       limit of 200, so the check must fail on Metal4
  antenna_diode.gds    the same wire with a diode cell joined to the pin on
                       Metal2, which protects the gate from Metal2 up, so
                       the check must pass

Run as: $PYTHON_EXE tests/cases/antenna_case.py OUT_DIR
"""

import os
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DIODE = "sg13g2_antennanp"

# Layers of the kit's antenna deck (layer, datatype).
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)


def um(value):
    return int(round(value * 1000))


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))


def via(cell, layout, layer, x, y):
    # Vias of 0.19 um square, as the kit's via cells draw them.
    box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def build(out_dir, with_diode):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_gds = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/gds", SRAM + ".gds")
    cell_gds = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    for path in (sram_gds, cell_gds):
        if not os.path.isfile(path):
            sys.exit(f"antenna_case: {path} is missing")

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(sram_gds)
    if with_diode:
        layout.read(cell_gds)
    sram = layout.cell(SRAM)
    if sram is None:
        sys.exit(f"antenna_case: {SRAM} is not in {sram_gds}")
    top = layout.create_cell("antenna_case")
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(0, 0)))

    # B_ADDR[5] is the Metal2 rectangle 347.305..347.565 by 0..0.26 on the
    # macro's south edge (the macro's LEF). The stub runs south on Metal2
    # to a stack up to Metal4, and Metal4 runs 200 um further south.
    x = 347.435
    box(top, layout, METAL2, x - 0.13, -6.0, x + 0.13, 0.26)
    box(top, layout, METAL3, x - 0.2, -6.2, x + 0.2, -5.6)
    box(top, layout, METAL4, x - 0.25, -206.0, x + 0.25, -5.6)
    via(top, layout, VIA2, x, -5.9)
    via(top, layout, VIA3, x, -5.9)

    if with_diode:
        diode = layout.cell(DIODE)
        if diode is None:
            sys.exit(f"antenna_case: {DIODE} is not in {cell_gds}")
        # The diode's pin A is Metal1 0.38..0.63 by 1.13..2.68 in the cell
        # (the kit's cell LEF). The cell sits west of the Metal4 wire with
        # its pin under the Metal2 stub's branch, joined by one Via1.
        origin_x, origin_y = x - 6.0, -12.0
        top.insert(db.CellInstArray(diode.cell_index(),
                                    db.Trans(um(origin_x), um(origin_y))))
        pin_x, pin_y = origin_x + 0.505, origin_y + 1.9
        via(top, layout, VIA1, pin_x, pin_y)
        box(top, layout, METAL2, pin_x - 0.13, pin_y - 0.13, x + 0.13, pin_y + 0.13)
        box(top, layout, METAL2, x - 0.13, pin_y - 0.13, x + 0.13, -6.0)

    name = "antenna_diode.gds" if with_diode else "antenna_bare.gds"
    path = os.path.join(out_dir, name)
    # The case's own tree is written, with the macro and the diode below it.
    options = db.SaveLayoutOptions()
    options.select_all_cells = False
    options.add_cell(top.cell_index())
    layout.write(path, options)
    print(f"antenna_case: wrote {path}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_case.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    build(sys.argv[1], with_diode=False)
    build(sys.argv[1], with_diode=True)


if __name__ == "__main__":
    main()
