"""Draw the macro's density fill into the top cell of its routed GDS.

The fill stage of the flow runs this script on the GDS that the final stage streams from the routed
database. It reads the GDS (the cells' and memories' layouts included) and the routed DEF, draws
fill shapes on the kit's filler datatype of Activ, Metal1 to Metal5 and TopMetal1, and writes:

  --out      the GDS with the fill in its top cell, as flat shapes beside the routing
  --fill     a GDS that holds the fill alone, in a top cell of the same name
  --rects    the fill of the metal layers as text, one rectangle a line, for the extraction that
             counts it ("LAYER x1 y1 x2 y2" in database units)
  --report   the fill's area and the density of every layer over the outline

Values, their sources in the kit's layout rules and the design targets are in doc/floorplan.rst
(Fill). Each layer is filled in passes of equal rectangles, from the largest to the smallest, in
the layer's free region; each pass keeps the filler space to the fill of the passes before it. The script exits with 1 on a missing input, an empty layer of
the cells' layouts or fill that lands closer to a drawn shape than its rule allows.
"""

import argparse
import re
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's layer table: drawing, pin and filler datatypes.
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "NWell": 31, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING, PIN, FILLER = 0, 2, 22

# FILL PATTERNS (um)
# Per layer: space to drawn shapes, space to the wiring of clock and critical nets, space to the
# memories' outlines (None where fill may enter them, keeping the space to their shapes), space to
# the outline, and the passes as (width, height), largest first. Derived in doc/floorplan.rst (Fill).
# Metal1 kept 4.0 um from the memories in release 1.1 (runs/19_release.rst), to keep the sign-off
# command's DRC step from taking in a memory's whole Metal1. That Metal1 was so large only because
# the GDS stream held each memory's array hundreds of times over (runs/20_lvs_memory.rst); with the
# memories streamed as the kit draws them, Metal1 keeps 1.0 um like the other layers. Metal2 and
# Metal3, the layers the routing leaves least room on, keep the rule's 0.42 um from drawing and get
# a pass across their routing direction as well.
PATTERNS = {
    "Metal1": dict(space=0.60, clock=2.0, memory=1.0, edge=1.0,
                   passes=[(4.0, 1.6), (1.6, 1.6), (1.0, 1.0)]),
    "Metal2": dict(space=0.42, clock=1.5, memory=1.0, edge=1.0,
                   passes=[(3.8, 3.8), (1.6, 1.6), (1.0, 4.8), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]),
    "Metal3": dict(space=0.42, clock=1.5, memory=1.0, edge=1.0,
                   passes=[(3.8, 3.8), (1.6, 1.6), (4.8, 1.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]),
    "Metal4": dict(space=0.45, clock=1.5, memory=1.0, edge=1.0,
                   passes=[(3.8, 3.8), (1.6, 1.6), (1.0, 4.8), (1.0, 2.0), (1.0, 1.0)]),
    "Metal5": dict(space=0.45, clock=1.5, memory=None, edge=1.0,
                   passes=[(3.8, 3.8), (1.6, 1.6), (4.8, 1.0), (2.0, 1.0), (1.0, 1.0)]),
    "TopMetal1": dict(space=3.00, clock=3.0, memory=None, edge=1.5,
                      passes=[(8.0, 8.0), (5.0, 5.0)]),
}
# Filler-to-filler space of each layer's passes (the larger of the layout rules' value and the kit's
# rule-deck default).
FILL_SPACE = {"Activ": 1.0, "Metal1": 0.6, "Metal2": 0.45, "Metal3": 0.45, "Metal4": 0.45, "Metal5": 0.45,
              "TopMetal1": 3.0}
# Activ goes only where no cell stands: space to a cell's outline covers the rules' space to Cont,
# GatPoly (1.1), NWell (1.0) and Activ (0.42) inside it.
ACTIV = dict(cell=1.2, memory=1.5, edge=1.0, passes=[(3.4, 3.4), (2.0, 2.0), (1.2, 1.2)])
# Least space that the check after drawing accepts between fill and drawn shapes (the rules').
RULE_SPACE = {"Activ": 0.42, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
              "Metal5": 0.42, "TopMetal1": 3.0}
MEMORY_PREFIX = "RM_IHPSG13_"
# Fill directly above or below a clock or critical wire adds plate capacitance to it, so fill keeps
# this space from their wiring on the layers next to its own as well.
NEIGHBOURS = {"Metal1": ["Metal2"], "Metal2": ["Metal1", "Metal3"], "Metal3": ["Metal2", "Metal4"],
              "Metal4": ["Metal3", "Metal5"], "Metal5": ["Metal4", "TopMetal1"], "TopMetal1": ["Metal5"]}
NEIGHBOUR_SPACE = 1.0


def fail(message):
    print(f"FAIL fill: {message}")
    sys.exit(1)


def log(message, start=[time.time()]):
    print(f"[{time.time() - start[0]:7.1f} s] {message}", flush=True)


def um(layout, value):
    return int(round(value / layout.dbu))


def clock_wiring(def_path, layout, critical=()):
    """Rectangles of every net marked USE CLOCK in the routed DEF, and of the critical nets named,
    by layer name."""
    wanted = {name.replace("\\", "") for name in critical}
    found = set()
    shapes = {}
    scale = None
    text = open(def_path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{def_path} has no UNITS line")
    scale = int(match.group(1)) * layout.dbu
    nets = text[text.find("\nNETS "):]
    if not nets.strip():
        fail(f"{def_path} has no NETS section")
    count = 0
    for net in nets.split("\n    - ")[1:]:
        header = net.split("\n", 1)[0]
        name = header.split(" ", 1)[0].replace("\\", "")
        if name in wanted:
            found.add(name)
        elif "+ USE CLOCK" not in header:
            continue
        count += 1
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", net):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coords) < 2:
                continue
            x, y = None, None
            path = []
            for cx, cy in coords:
                x = x if cx == "*" else int(cx)
                y = y if cy == "*" else int(cy)
                path.append((x, y))
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                half = 200  # the widest clock wire below TopMetal1 is 0.2 um; TopMetal1 is covered below
                if layer == "TopMetal1":
                    half = 820
                box = db.Box(int(min(x1, x2) / scale) - half, int(min(y1, y2) / scale) - half,
                             int(max(x1, x2) / scale) + half, int(max(y1, y2) / scale) + half)
                shapes.setdefault(layer, db.Region()).insert(box)
    if count == 0:
        fail(f"{def_path} has no clock net")
    if wanted - found:
        fail(f"{len(wanted - found)} critical nets are not in {def_path}, such as {sorted(wanted - found)[0]}")
    log(f"clock and critical nets: {count}, of them {len(found)} critical; wiring on {', '.join(sorted(shapes))}")
    return shapes


def tiled(layout, region, die, space):
    """The region cut into tiles 100 um wide with space between them, so that pieces are small and
    rectangles in neighbouring tiles keep the filler space."""
    tile, gap = um(layout, 100.0), um(layout, space)
    tiles = db.Region()
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            tiles.insert(db.Box(x + gap // 2, y + gap // 2, min(x + tile, die.right) - gap // 2,
                                min(y + tile, die.top) - gap // 2))
    return region & tiles


def pass_fill(layout, pieces, width, height, space):
    """Rectangles of one pass, width x height and space apart, wherever they fit in the pieces.

    Each piece is filled on a grid whose origin is chosen for that piece, which fits far more
    rectangles into the narrow gaps of the routing than one grid over the outline."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("FILL")
    shape = scratch.create_cell("SHAPE")
    target = scratch.layer(1, 0)
    w, h, gap = um(layout, width), um(layout, height), um(layout, space)
    shape.shapes(target).insert(db.Box(0, 0, w, h))
    pitch_box = db.Box(-(gap // 2), -(gap // 2), w + gap - gap // 2, h + gap - gap // 2)
    holder.fill_region(pieces, shape.cell_index(), pitch_box, None, None, db.Vector(0, 0), None)
    holder.flatten(True)
    return db.Region(holder.shapes(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--rects", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--critical", action="append", default=[],
                        help="a file of net names, one a line, that keep the clock nets' space")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own error types
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} holds no cell {args.top}")
    die = top.bbox()
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 0)))
    if not boundary.is_empty():
        die = boundary.bbox()
    log(f"outline {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
    die_region = db.Region(die)
    critical = []
    for path in args.critical:
        try:
            critical += [line.strip() for line in open(path) if line.strip()]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    clocks = clock_wiring(args.def_path, layout, critical)

    memories = db.Region()
    outlines = db.Region()
    memory_cells = set()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(MEMORY_PREFIX):
            memories.insert(inst.bbox())
            memory_cells.add(inst.cell.cell_index())
        elif name.startswith("sg13g2_"):
            outlines.insert(inst.bbox())
    if memories.count() != 5:
        fail(f"{memories.count()} memories found, 5 expected")
    outlines.merge()
    log(f"memories: 5, cell outlines: {outlines.area() * layout.dbu ** 2:.0f} um2")

    def drawn(name, datatypes=(DRAWING, PIN)):
        """Flat shapes of a layer outside the memories' own layouts."""
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(LAYERS[name], datatype)
            if index is None:
                continue
            it = db.RecursiveShapeIterator(layout, top, index)
            it.unselect_cells(list(memory_cells))
            region.insert(it)
        return region

    def memory_drawn(name):
        index = layout.find_layer(LAYERS[name], DRAWING)
        region = db.Region()
        if index is None:
            return region
        for inst in top.each_inst():
            if inst.cell.cell_index() in memory_cells:
                region.insert(db.RecursiveShapeIterator(layout, inst.cell, index), inst.cplx_trans)
        return region

    out = db.Layout()
    out.dbu = layout.dbu
    fill_top = out.create_cell(args.top)
    report = []
    rects = open(args.rects, "w")

    # METAL
    for name, pattern in PATTERNS.items():
        shapes = drawn(name)
        if shapes.is_empty():
            fail(f"no {name} drawn outside the memories")
        keep = shapes.sized(um(layout, pattern["space"]))
        if name in clocks:
            keep += clocks[name].sized(um(layout, pattern["clock"]))
        for neighbour in NEIGHBOURS[name]:
            if neighbour in clocks:
                keep += clocks[neighbour].sized(um(layout, NEIGHBOUR_SPACE))
        if pattern["memory"] is not None:
            keep += memories.sized(um(layout, pattern["memory"]))
        else:
            keep += memory_drawn(name).sized(um(layout, pattern["space"]))
        keep += die_region.sized(um(layout, 10.0)) - die_region.sized(-um(layout, pattern["edge"]))
        fill = db.Region()
        free = tiled(layout, die_region - keep, die, FILL_SPACE[name])
        for width, height in pattern["passes"]:
            part = pass_fill(layout, free, width, height, FILL_SPACE[name])
            fill += part
            free -= part.sized(um(layout, FILL_SPACE[name]))
        target = out.layer(LAYERS[name], FILLER)
        fill_top.shapes(target).insert(fill)
        for box in fill.each():
            b = box.bbox()
            rects.write(f"{name} {b.left} {b.bottom} {b.right} {b.top}\n")
        # the fill must keep the rule's space to every drawn shape of its layer
        near = fill.separation_check(shapes, um(layout, RULE_SPACE[name]))
        if near.count():
            fail(f"{near.count()} {name} fill shapes closer than {RULE_SPACE[name]} um to drawing")
        report.append((name, fill.area(), fill.count()))
        log(f"{name}: {fill.count()} shapes, {fill.area() * layout.dbu ** 2:.0f} um2")

    # ACTIV
    keep = outlines.sized(um(layout, ACTIV["cell"])) + memories.sized(um(layout, ACTIV["memory"]))
    keep += die_region.sized(um(layout, 10.0)) - die_region.sized(-um(layout, ACTIV["edge"]))
    fill = db.Region()
    free = tiled(layout, die_region - keep, die, FILL_SPACE["Activ"])
    for width, height in ACTIV["passes"]:
        part = pass_fill(layout, free, width, height, FILL_SPACE["Activ"])
        fill += part
        free -= part.sized(um(layout, FILL_SPACE["Activ"]))
    fill_top.shapes(out.layer(LAYERS["Activ"], FILLER)).insert(fill)
    if (fill & outlines).area() or (fill & memories).area():
        fail("Activ fill over a cell")
    report.append(("Activ", fill.area(), fill.count()))
    log(f"Activ: {fill.count()} shapes, {fill.area() * layout.dbu ** 2:.0f} um2")
    rects.close()

    # OUTPUT
    # Without time stamps, the same layout gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.fill, options)
    for name in list(PATTERNS) + ["Activ"]:
        index = layout.layer(LAYERS[name], FILLER)
        top.shapes(index).insert(fill_top.shapes(out.layer(LAYERS[name], FILLER)))
    layout.write(args.out, options)
    area = die.width() * die.height() * layout.dbu ** 2
    with open(args.report, "w") as handle:
        handle.write(f"outline {area:.0f} um2\n")
        for name, fill_area, count in report:
            handle.write(f"{name} fill {count} shapes {fill_area * layout.dbu ** 2:.0f} um2 "
                         f"{100 * fill_area * layout.dbu ** 2 / area:.2f}% of the outline\n")
    log("written")


if __name__ == "__main__":
    main()
