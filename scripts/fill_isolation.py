"""Check that the fill of the macro's GDS floats: no filler shape touches a drawn shape of its own
layer, no cut lands on it, and no Activ filler meets GatPoly, Cont or drawn Activ.

With the fill floating, the fill cannot join two nets or make a device, so the connections of the
filled layout are those of the layout without fill (doc/checks.rst, Fill isolation). It reads the
GDS as the fill stage writes it and prints one line per layer; any contact, or a layer whose fill or
drawing cannot be read, fails it.

    scripts/fill_isolation.py FINAL.gds --top suleja_cas [--fault OUT.gds]

--fault writes a copy of the GDS with one Metal2 filler shape laid on a drawn Metal2 wire, for the
check to fail on.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer table: drawing, pin and filler datatypes.
DRAWING, PIN, FILLER = 0, 2, 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
# The cuts below and above each metal.
CUTS = {"Metal1": [("Cont", 6), ("Via1", 19)], "Metal2": [("Via1", 19), ("Via2", 29)],
        "Metal3": [("Via2", 29), ("Via3", 49)], "Metal4": [("Via3", 49), ("Via4", 66)],
        "Metal5": [("Via4", 66), ("TopVia1", 125)], "TopMetal1": [("TopVia1", 125), ("TopVia2", 133)]}
ACTIV, GATPOLY, CONT = 1, 5, 6


def fail(message):
    print(f"FAIL fill isolation: {message}")
    sys.exit(1)


def near(layout, top, number, datatype, where):
    """Shapes of a layer, from every level of the layout, that touch the region given."""
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is None or where.is_empty():
        return region
    region.insert(db.RecursiveShapeIterator(layout, top, index, where, False))
    return region


def top_level(layout, top, number):
    index = layout.find_layer(number, DRAWING)
    return db.Region() if index is None else db.Region(top.shapes(index))


def filler(layout, top, number):
    index = layout.find_layer(number, FILLER)
    region = db.Region()
    if index is not None:
        region.insert(db.RecursiveShapeIterator(layout, top, index))
    return region


def check(layout, top):
    problems, lines = 0, []
    for name, number in METALS.items():
        fill = filler(layout, top, number)
        if fill.is_empty():
            fail(f"no {name} fill in {top.name}")
        if top_level(layout, top, number).is_empty():
            fail(f"no drawn {name} in the top cell: the drawing is not on the kit's layers")
        # The search region is each filler shape grown by 0.01 um; the memories' layouts are entered
        # only where it reaches into them.
        where = fill.sized(round(0.01 / layout.dbu))
        drawn = near(layout, top, number, DRAWING, where) + near(layout, top, number, PIN, where)
        touching = fill.interacting(drawn)
        cuts = {cut: fill.interacting(near(layout, top, cut_number, DRAWING, where)).count()
                for cut, cut_number in CUTS[name]}
        problems += touching.count() + sum(cuts.values())
        first = f", first at {touching.bbox().center().to_dtype(layout.dbu)}" if touching.count() else ""
        lines.append(f"{name:10} {fill.count():7} filler shapes, {touching.count()} touching drawn {name}{first}, "
                     + ", ".join(f"{count} under {cut}" for cut, count in cuts.items()))
    fill = filler(layout, top, ACTIV)
    if fill.is_empty():
        fail(f"no Activ fill in {top.name}")
    where = fill.sized(round(0.01 / layout.dbu))
    meets = {layer: fill.interacting(near(layout, top, number, DRAWING, where)).count()
             for layer, number in (("Activ", ACTIV), ("GatPoly", GATPOLY), ("Cont", CONT))}
    problems += sum(meets.values())
    lines.append(f"{'Activ':10} {fill.count():7} filler shapes, " + ", ".join(f"{count} meeting {layer}" for layer, count in meets.items()))
    return problems, lines


def with_fault(layout, top, path):
    """A copy with one Metal2 filler shape over a drawn Metal2 wire of the top cell."""
    index = layout.find_layer(METALS["Metal2"], DRAWING)
    wire = next((shape for shape in top.shapes(index).each() if not shape.is_text()), None) if index is not None else None
    if wire is None:
        fail("no drawn Metal2 in the top cell to lay the fault on")
    box = wire.bbox()
    centre = box.center()
    top.shapes(layout.layer(METALS["Metal2"], FILLER)).insert(db.Box(centre.x - 500, centre.y - 500, centre.x + 500, centre.y + 500))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"fault: one Metal2 filler shape over the wire at {centre.to_dtype(layout.dbu)} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    if args.fault:
        with_fault(layout, top, args.fault)
        return
    problems, lines = check(layout, top)
    for line in lines:
        print(line)
    if problems:
        fail(f"{problems} filler shapes touch drawn shapes or cuts")
    print("PASS fill isolation: every filler shape floats")


if __name__ == "__main__":
    main()
