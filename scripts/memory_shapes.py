"""Count the shapes of each memory layout, layer by layer, as a flat layout holds them.

Method: for each memory GDS, KLayout's recursive shape iterator runs over the memory's top cell on
one layer and counts every shape of every cell at every placement, each member of an array counted
once per member. The count is then taken again from a flattened copy of the cell (Cell.flatten, all
levels), and the two must agree; a layer where they differ, or a GDS that cannot be read, fails.
The last column gives the polygons left after merging the flat layer.

    scripts/memory_shapes.py MEMORY.gds [MEMORY.gds ...] [--count NAME=N ...] [--layout FINAL.gds]
    scripts/memory_shapes.py MEMORY.gds [MEMORY.gds ...] --fault OUT.gds

--count gives how many copies of a memory the macro places, for the totals. Output is a table in
reStructuredText, one row per memory and layer, then the macro's totals.

--layout checks the macro's GDS: each memory's cell there must hold, on every layer, as many
shapes as the memory's own GDS, counted the same way; a count that runs past the memory's own
stops at once. A memory missing from the layout, or any other count, fails.

--expand GDS prints, for each memory's cell and the top cell of that GDS, how many shapes a flat
read of each layer takes, worked out through the hierarchy (each cell's shapes times the
placements of the cell, every array member counted) without flattening; it reads a GDS whose flat
count is too large to iterate.

--fault writes the memories read into one layout, each cell of a name already there added to, as
the GDS stream of releases 1.0 to 1.1 held them, for --layout to fail on.
"""

import argparse
import pathlib
import sys

import klayout.db as db

# The kit's drawing layers that a memory draws, by GDS layer number (datatype 0).
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10),
          ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
          ("TopVia1", 125), ("TopMetal1", 126)]


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL memory shapes: {path} has {len(tops)} top cells")
    return tops[0]


def counts(path):
    layout = db.Layout()
    layout.read(str(path))
    top = top_cell(layout, path)
    iterated = {}
    for name, number in LAYERS:
        index = layout.find_layer(number, 0)
        iterated[name] = 0 if index is None else _count(layout, top, index)
    flat = layout.dup()
    flat_top = flat.cell(top.name)
    flat_top.flatten(-1, True)
    rows = []
    for name, number in LAYERS:
        index = flat.find_layer(number, 0)
        flat_count = 0 if index is None else flat_top.shapes(index).size()
        merged = 0 if index is None else db.Region(flat_top.shapes(index)).merged().count()
        if flat_count != iterated[name]:
            sys.exit(f"FAIL memory shapes: {top.name} {name}: iterator {iterated[name]}, flattened {flat_count}")
        rows.append((top.name, name, iterated[name], merged))
    return top.name, rows


def _count(layout, top, index, stop=None):
    shapes, total = top.begin_shapes_rec(index), 0
    while not shapes.at_end():
        total += 1
        if stop is not None and total > stop:
            break
        shapes.next()
    return total


def check_layout(path, memories):
    """Each memory's cell in the layout holds as many shapes, layer by layer, as its own GDS."""
    layout = db.Layout()
    layout.read(str(path))
    failed = 0
    for name, rows in memories:
        if not layout.has_cell(name):
            print(f"FAIL {name}: no such cell in {path}")
            failed += 1
            continue
        cell = layout.cell(name)
        for _, layer, wanted, _ in rows:
            number = dict(LAYERS)[layer]
            index = layout.find_layer(number, 0)
            found = 0 if index is None else _count(layout, cell, index, stop=wanted)
            if found != wanted:
                more = "more than " if found > wanted else ""
                print(f"FAIL {name} {layer}: {more}{found:,} shapes in the layout, {wanted:,} in its own GDS")
                failed += 1
            else:
                print(f"PASS {name} {layer}: {found:,} shapes, as in its own GDS")
    if failed:
        sys.exit(f"FAIL memory shapes: {failed} layer counts of the memories in {path} differ from their own GDS")
    print(f"memory shapes: every memory in {path} holds the shapes of its own GDS")


def expand(path, names):
    """Shapes that a flat read of each layer takes, for the named cells and the top cell."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"FAIL memory shapes: {path} has {len(top)} top cells")
    for name in names:
        if not layout.has_cell(name):
            sys.exit(f"FAIL memory shapes: no cell {name} in {path}")
    for label, number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        flat = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            total = cell.shapes(index).size()
            for instance in cell.each_inst():
                total += instance.size() * flat[instance.cell_index]
            flat[cell_index] = total
        counts = ", ".join(f"{name} {flat[layout.cell(name).cell_index()]:,}" for name in names)
        print(f"{label:<9} top {flat[top[0].cell_index()]:,}; {counts}")


def write_fault(paths, out):
    """The memories read into one layout with the reader's default, which adds to a cell of a name already there."""
    layout = db.Layout()
    for path in paths:
        layout.read(str(path))
    layout.write(str(out))
    print(f"memory shapes: {len(paths)} memories read into one layout, written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+", type=pathlib.Path)
    parser.add_argument("--count", action="append", default=[], help="NAME=N copies in the macro")
    parser.add_argument("--layout", type=pathlib.Path, help="the macro's GDS, to compare with")
    parser.add_argument("--fault", type=pathlib.Path, help="write the memories as one layout, added to")
    parser.add_argument("--expand", type=pathlib.Path, help="a GDS whose flat counts to work out")
    args = parser.parse_args()
    missing = [str(path) for path in args.gds if not path.exists()]
    if missing:
        sys.exit(f"FAIL memory shapes: {', '.join(missing)} missing")
    if args.fault:
        return write_fault(args.gds, args.fault)
    if args.expand:
        names = []
        for path in args.gds:
            layout = db.Layout()
            layout.read(str(path))
            names.append(top_cell(layout, path).name)
        return expand(args.expand, names)
    if args.layout:
        if not args.layout.exists():
            sys.exit(f"FAIL memory shapes: {args.layout} is missing")
        return check_layout(args.layout, [counts(path) for path in args.gds])
    copies = {name: int(n) for name, n in (entry.split("=") for entry in args.count)}
    totals, width = {}, 34
    print(f"{'=' * width} {'=' * 9} {'=' * 11} {'=' * 11}")
    print(f"{'memory':<{width}} {'layer':<9} {'shapes':>11} {'merged':>11}")
    print(f"{'=' * width} {'=' * 9} {'=' * 11} {'=' * 11}")
    for path in args.gds:
        if not path.exists():
            sys.exit(f"FAIL memory shapes: {path} is missing")
        name, rows = counts(path)
        for memory, layer, shapes, merged in rows:
            if shapes:
                print(f"{memory:<{width}} {layer:<9} {shapes:>11,} {merged:>11,}")
            totals[layer] = totals.get(layer, 0) + shapes * copies.get(name, 1)
    print(f"{'=' * width} {'=' * 9} {'=' * 11} {'=' * 11}")
    print()
    print("In the macro, copies counted: " + ", ".join(f"{name} x{n}" for name, n in copies.items()))
    for layer, total in totals.items():
        if total:
            print(f"  {layer:<9} {total:>12,}")


if __name__ == "__main__":
    main()
