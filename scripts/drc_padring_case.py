"""Writes the bad case of the pad-ring DRC check (scripts/drc_padring.py): a 200 um die whose band holds a
Metal5 and TopMetal1 plate with two TopVia1 cuts of the kit's 0.42 um that overlap by half their width, as two via
arrays on grids of their own did over the pads. The merged cut is 0.63 um wide, which breaks TV1.a. The core box is
the middle 100 um, which holds nothing.

    python scripts/drc_padring_case.py OUT_DIR      writes OUT_DIR/bad.gds (top cell brx_chip) and OUT_DIR/boxes.txt
"""

import pathlib
import sys

import klayout.db as db


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("brx_chip")

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    metal5 = layout.layer(67, 0)
    topvia1 = layout.layer(125, 0)
    topmetal1 = layout.layer(126, 0)
    top.shapes(metal5).insert(box(10, 10, 30, 30))
    top.shapes(topmetal1).insert(box(10, 10, 30, 30))
    top.shapes(topvia1).insert(box(19.0, 19.0, 19.42, 19.42))
    top.shapes(topvia1).insert(box(19.21, 19.0, 19.63, 19.42))
    layout.write(str(out / "bad.gds"))
    (out / "boxes.txt").write_text("die 0 0 200 200\ncore 50 50 150 150\n")


if __name__ == "__main__":
    main()
