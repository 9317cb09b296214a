"""Probe of the pSD rules that the decoupling cells touch: pSD.b (space under 0.31 um) and pSD.k
(area under 0.25 um2), on the cells' pSD of a GDS, the memories left out.

It is a quick probe, not the kit's deck: the kit's extra rules, run outside sign-off, judge the
layout (runs/18_release.rst). On release 1.1's GDS it counts the 1,992 and 5 markers that the deck
found there. Usage: psd_probe.py GDS [--top T]; exits with 1 on any marker or a GDS without pSD.
"""
import argparse
import sys

import klayout.db as db

PSD = (14, 0)
SPACE_NM, AREA_NM2 = 310, 250000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="suleja_cas")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    index = layout.find_layer(*PSD)
    if top is None or index is None:
        print(f"FAIL psd-probe: no cell {args.top} or no pSD in {args.gds}")
        sys.exit(1)
    memories = [inst.cell.cell_index() for inst in top.each_inst() if inst.cell.name.startswith("RM_")]
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_cells(memories)
    psd = db.Region(shapes)
    psd.merge()
    space = psd.space_check(SPACE_NM).count()
    small = psd.with_area(0, AREA_NM2 - 1, False).count()
    verdict = "PASS" if psd.count() and not space and not small else "FAIL"
    print(f"{verdict} psd-probe: {psd.count()} pSD polygons, {space} spaces under 0.31 um, {small} areas under 0.25 um2")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
