#!/usr/bin/env python3
"""Writes the small GDS cases of the sensor keep-out check into a folder."""
import sys
from pathlib import Path

import klayout.db as db

MET1 = (68, 20)
MET2 = (69, 20)
OUTLINE = (235, 4)


def layout_with_macro():
    """A 400 x 300 um top with its outline, a met1 strap and one macro placed clear of the keep-out."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny_top")
    macro = layout.create_cell("tiny_macro")
    macro.shapes(layout.layer(*MET2)).insert(db.DBox(0, 0, 20, 20))
    top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, 400, 300))
    top.shapes(layout.layer(*MET1)).insert(db.DBox(0, 140, 400, 150))
    top.shapes(layout.layer(*MET1)).insert(db.DText("y", db.DTrans(db.DVector(220, 200))))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(200, 130))))
    return layout, top, macro


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # Shapes and a label that only touch the keep-out's edges
    layout, top, macro = layout_with_macro()
    layout.write(str(out / "clear.gds"))

    layout, top, macro = layout_with_macro()
    top.shapes(layout.layer(*MET1)).insert(db.DBox(390, 290, 395, 295))
    layout.write(str(out / "top_shape.gds"))

    # The macro's shape reaches the keep-out only through its placement
    layout, top, macro = layout_with_macro()
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(300, 200))))
    layout.write(str(out / "macro_shape.gds"))

    layout, top, macro = layout_with_macro()
    top.shapes(layout.layer(*MET1)).insert(db.DText("sensor", db.DTrans(db.DVector(300, 250))))
    layout.write(str(out / "label.gds"))

    (out / "not_gds.gds").write_text("not a stream file\n")


if __name__ == "__main__":
    main()
