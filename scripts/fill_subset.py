"""Write a copy of the filled GDS that keeps the fill of some layers only.

A probe input for the sign-off command's LVS step (runs/20_lvs_memory.rst): each copy keeps the
filler shapes (datatype 22) of the layers named and drops those of every other layer; drawing,
cells and memories are left as they are. A layer name that is not known, or a top cell that the
GDS does not hold, fails.

    scripts/fill_subset.py FINAL.gds OUT.gds --top suleja_cas --keep Metal2 Metal3 Metal4
"""

import argparse
import sys

import klayout.db as db

FILLER = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep", nargs="*", default=[])
    args = parser.parse_args()
    unknown = [name for name in args.keep if name not in LAYERS]
    if unknown:
        sys.exit(f"FAIL fill subset: unknown layer {', '.join(unknown)}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL fill subset: no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    kept = {LAYERS[name] for name in args.keep}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        count = top.shapes(index).size()
        if number in kept:
            print(f"{name:<10} kept    {count:>8,} filler shapes")
        else:
            top.shapes(index).clear()
            print(f"{name:<10} dropped {count:>8,} filler shapes")
    layout.write(args.out)


if __name__ == "__main__":
    main()
