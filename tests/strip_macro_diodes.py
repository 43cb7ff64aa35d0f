"""Copy of a block GDS with the diodes beside the macro pins taken out.

A bad input for scripts/check_antenna_gds.py at full size: every
sg13g2_antennanp placed on the top level within 45 um of a history
macro's pin edge, between the macro's two ends, is deleted; the wires
that joined them stay. The macros' pins lie on their long edge facing the
block's centre line.

Run as: $PYTHON_EXE tests/strip_macro_diodes.py IN.gds OUT.gds [TOPCELL]
"""

import sys

import klayout.db as db

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DIODE = "sg13g2_antennanp"
BAND = 45.0


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: strip_macro_diodes.py IN.gds OUT.gds [TOPCELL]")
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(sys.argv[3] if len(sys.argv) == 4 else "sldc")
    if top is None:
        sys.exit("strip_macro_diodes: top cell not found")
    macro = layout.cell(MACRO)
    diode = layout.cell(DIODE)
    if macro is None or diode is None:
        sys.exit(f"strip_macro_diodes: {MACRO} or {DIODE} is not in {source}")

    centre_y = top.dbbox().center().y
    band = BAND / layout.dbu
    edges = []
    for instance in top.each_inst():
        if instance.cell_index == macro.cell_index():
            box = instance.bbox()
            edge = box.bottom if box.center().y > centre_y / layout.dbu else box.top
            edges.append((box.left, box.right, edge))
    if len(edges) != 8:
        sys.exit(f"strip_macro_diodes: found {len(edges)} macros, not 8")

    doomed = []
    for instance in top.each_inst():
        if instance.cell_index != diode.cell_index():
            continue
        centre = instance.bbox().center()
        for left, right, edge in edges:
            if left <= centre.x <= right and abs(centre.y - edge) <= band:
                doomed.append(instance)
                break
    for instance in doomed:
        instance.delete()
    layout.write(target)
    print(f"strip_macro_diodes: deleted {len(doomed)} diodes beside the macro pins, wrote {target}")
    if not doomed:
        sys.exit("strip_macro_diodes: no diode was deleted")


if __name__ == "__main__":
    main()
