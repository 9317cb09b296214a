"""Write the memories' layouts for the GDS stream, each with cell names of its own.

The kit ships each memory as a GDS of its own, and the memories share the names of many cells
inside them (bit cells, decoder cells, vias) whose contents differ in the cells they place. Read
into one layout, a cell of a name that is already there is added to: its shapes and instances are
placed again, at every level, so a memory's array holds each shape hundreds of times over
(runs/20_lvs_memory.rst). This script gives every cell of a memory that another memory, or the
standard cells, already name a name of its own, NAME_SIZE (SIZE from the memory's name, such as
512x64), and writes each memory to OUT/MEMORY.gds; the top cells keep their names. The shapes are
not touched. A GDS with other than one top cell, a top cell whose name is taken twice, or a new
name that is taken too, fails.

    scripts/memory_gds.py --out DIR [--taken STDCELL.gds] MEMORY.gds [MEMORY.gds ...]
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"FAIL memory gds: {message}")


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--taken", action="append", default=[], type=pathlib.Path,
                        help="a GDS whose cell names are taken already (the standard cells)")
    args = parser.parse_args()
    taken = set()
    for path in args.taken:
        layout = db.Layout()
        layout.read(str(path))
        taken |= {cell.name for cell in layout.each_cell()}
    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.gds:
        layout, top = read(path)
        size = re.search(r"_(\d+x\d+)_", top.name)
        if not size:
            fail(f"no size in the name {top.name}")
        if top.name in taken:
            fail(f"the memory {top.name} is named twice")
        renamed = 0
        for cell in list(layout.each_cell()):
            if cell.cell_index() != top.cell_index() and cell.name in taken:
                name = f"{cell.name}_{size[1]}"
                if name in taken or layout.has_cell(name):
                    fail(f"{path}: the new name {name} is taken")
                cell.name = name
                renamed += 1
        taken |= {cell.name for cell in layout.each_cell()}
        out = args.out / f"{top.name}.gds"
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        options.gds2_write_timestamps = False
        layout.write(str(out), options)
        print(f"{top.name}: {layout.cells()} cells, {renamed} renamed, written to {out}")


if __name__ == "__main__":
    main()
