#!/usr/bin/env python3
"""Writes the small two-level layouts of the GDS Vt-mix tests into a folder."""

import sys
from pathlib import Path

import klayout.db as db

ROW = 270
SITE = 54


def cell_of(layout, name, sites):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, sites * SITE, ROW))
    return cell


def place(layout, parent, name, count, sites=4, row=0):
    child = cell_of(layout, name, sites)
    for column in range(count):
        parent.insert(db.CellInstArray(child.cell_index(), db.Trans(column * sites * SITE, row * ROW)))


def write(path, part_extra=(), top_extra=(), stray=False):
    layout = db.Layout()
    layout.dbu = 0.001

    # Partition
    part = layout.create_cell("kedge_part")
    place(layout, part, "DFFHQNx1_ASAP7_75t_R", 2, sites=20)
    place(layout, part, "NAND2xp33_ASAP7_75t_L", 3, row=1)
    place(layout, part, "FILLERxp5_ASAP7_75t_L", 1, sites=1, row=2)
    place(layout, part, "VIA_VIA23", 3, sites=1, row=3)
    place(layout, part, "fakeram_256x128", 1, sites=100, row=4)
    for name in part_extra:
        place(layout, part, name, 1, row=5)

    # Top, with its two buffers placed as one array
    top = layout.create_cell("kedge_esp")
    place(layout, top, "INVx1_ASAP7_75t_R", 3)
    bufx2 = cell_of(layout, "BUFx2_ASAP7_75t_L", 4)
    top.insert(db.CellInstArray(bufx2.cell_index(), db.Trans(0, ROW), db.Vector(4 * SITE, 0), db.Vector(0, ROW), 2, 1))
    place(layout, top, "TAPCELL_ASAP7_75t_L", 2, sites=1, row=2)
    place(layout, top, "FILLER_ASAP7_75t_R", 4, sites=1, row=3)
    place(layout, top, "VIA_VIA12", 5, sites=1, row=4)
    for name in top_extra:
        place(layout, top, name, 1, row=5)
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 10 * ROW)))
    top.insert(db.CellInstArray(part.cell_index(), db.Trans(0, 20 * ROW)))
    if stray:
        cell_of(layout, "kedge_scratch", 10)

    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "clean.gds")
    write(folder / "slvt.gds", part_extra=["INVx2_ASAP7_75t_SL"])
    write(folder / "slvt_fill.gds", top_extra=["FILLER_ASAP7_75t_SL"])
    write(folder / "foreign.gds", part_extra=["INVx1_ASAP7_75t_SRAM"])
    write(folder / "two_tops.gds", stray=True)


if __name__ == "__main__":
    main()
