#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

# Only the layers that the change routes on; Metal5, TopMetal1 and Activ keep release 1.2's fill.
EDITED = ["Metal1", "Metal2", "Metal3", "Metal4"]


def fail(message):
    print(f"fill_patch: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's fill, less what the change's wiring needs clear")
    parser.add_argument("gds", help="the change's GDS without fill")
    parser.add_argument("--base-fill", required=True, help="release 1.2's fill GDS")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", required=True, help="the nets that the change routed")
    parser.add_argument("--critical", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--rects", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    base = db.Layout()
    try:
        layout.read(args.gds)
        base.read(args.base_fill)
    except Exception as error:  # klayout raises its own error types
        fail(f"cannot read the layouts: {error}")
    top = layout.cell(args.top)
    base_top = base.cell(args.top)
    if top is None or base_top is None:
        fail(f"no cell {args.top} in both layouts")
    if abs(layout.dbu - base.dbu) > 1e-12:
        fail("the layouts differ in database unit")

    # Every net that is critical in the change keeps the clock nets' space from fill, as in
    # release 1.2, whose fill kept it from the nets critical there: a net on a path that the
    # change's logic made critical gives way as well, whether its own wiring changed or not.
    changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    critical = set()
    for path in args.critical:
        critical |= {line.strip().replace("\\", "") for line in open(path) if line.strip()}
    critical_changed = sorted(changed & critical)
    clocks = fill.clock_wiring(args.def_path, layout, sorted(critical))

    memory_cells = [inst.cell.cell_index() for inst in top.each_inst()
                    if inst.cell.name.startswith(fill.MEMORY_PREFIX)]

    def drawn(name):
        region = db.Region()
        for datatype in (fill.DRAWING, fill.PIN):
            index = layout.find_layer(fill.LAYERS[name], datatype)
            if index is None:
                continue
            it = db.RecursiveShapeIterator(layout, top, index)
            it.unselect_cells(memory_cells)
            region.insert(it)
        return region

    out = db.Layout()
    out.dbu = layout.dbu
    fill_top = out.create_cell(args.top)
    rects = open(args.rects, "w")
    lines = [f"critical nets: {len(critical)}, of them {len(critical_changed)} of the {len(changed)} changed nets"]
    for name in list(fill.PATTERNS) + ["Activ"]:
        index = base.find_layer(fill.LAYERS[name], fill.FILLER)
        if index is None:
            fail(f"release 1.2's fill has no {name}")
        old = db.Region(base_top.begin_shapes_rec(index))
        if old.is_empty():
            fail(f"release 1.2's fill on {name} is empty")
        kept = old
        if name in EDITED:
            pattern = fill.PATTERNS[name]
            shapes = drawn(name)
            keep = shapes.sized(fill.um(layout, pattern["space"]))
            if name in clocks:
                keep += clocks[name].sized(fill.um(layout, pattern["clock"]))
            for neighbour in fill.NEIGHBOURS[name]:
                if neighbour in clocks:
                    keep += clocks[neighbour].sized(fill.um(layout, fill.NEIGHBOUR_SPACE))
            kept = old.outside(keep)
            near = kept.separation_check(shapes, fill.um(layout, fill.RULE_SPACE[name]))
            if near.count():
                fail(f"{near.count()} {name} fill shapes stay closer than {fill.RULE_SPACE[name]} um to drawing")
        removed = old.count() - kept.count()
        lines.append(f"{name} fill {kept.count()} shapes {kept.area() * layout.dbu ** 2:.0f} um2, "
                     f"{removed} removed ({(old.area() - kept.area()) * layout.dbu ** 2:.1f} um2)")
        fill_top.shapes(out.layer(fill.LAYERS[name], fill.FILLER)).insert(kept)
        if name != "Activ":
            for box in kept.each():
                b = box.bbox()
                rects.write(f"{name} {b.left} {b.bottom} {b.right} {b.top}\n")
    rects.close()

    # Without time stamps, the same layout gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.fill, options)
    for name in list(fill.PATTERNS) + ["Activ"]:
        target = layout.layer(fill.LAYERS[name], fill.FILLER)
        top.shapes(target).insert(fill_top.shapes(out.layer(fill.LAYERS[name], fill.FILLER)))
    layout.write(args.out, options)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
