"""Compare each memory's cell in a GDS with the memory's own GDS by a per-layer XOR.

For each memory GDS given, the cell of the same name is taken from the --layout files, and for
every layer and datatype that either side draws on, the XOR of the two merged regions is formed.
A layout that places a memory's arrays many times over is too large to read flat, so the XOR runs
in KLayout's deep mode on both hierarchies, and compares labels by position too. --tiles runs it
flat in tiles instead, as a check on the deep mode, and gives each side's merged area. Any
difference fails, and so does a memory found in no layout or in more than one, or a file that
cannot be read. --fault writes a copy of the layout with one shape of the memory moved.
"""

import argparse
import pathlib
import resource
import sys
import time

import klayout.db as db

from memory_shapes import LAYERS

LAYER_NAMES = {number: name for name, number in LAYERS}
FAULT_LAYER = (10, 0)
FAULT_SHIFT = 10  # database units, 0.01 um


def fail(message):
    sys.exit(f"FAIL memory xor: {message}")


def read(path):
    if not path.exists():
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def memory_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def find_memory(layouts, name):
    found = [(path, layout) for path, layout in layouts if layout.has_cell(name)]
    if len(found) != 1:
        fail(f"the cell {name} is in {len(found)} of the layouts given")
    return found[0]


def layer_label(key):
    name = LAYER_NAMES.get(key[0], "") if key[1] == 0 else ""
    return f"{key[0]}/{key[1]} {name}".strip()


def flat_counts(layout, cell):
    """Shapes and labels per layer in a flat read of the cell, worked out through the hierarchy."""
    shapes, labels = {}, {}
    below = set(cell.called_cells()) | {cell.cell_index()}
    for index in layout.layer_indexes():
        flat = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index not in below:
                continue
            child = layout.cell(cell_index)
            texts = sum(1 for _ in child.shapes(index).each(db.Shapes.STexts))
            total = [child.shapes(index).size() - texts, texts]
            for instance in child.each_inst():
                for i in range(2):
                    total[i] += instance.size() * flat[instance.cell_index][i]
            flat[cell_index] = total
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes[key], labels[key] = flat[cell.cell_index()]
    return shapes, labels


def layer_indexes(layout):
    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    return {(info.layer, info.datatype): index for index, info in infos.items()}


# DEEP MODE
def copy_below(target, parent, source, cell, layers):
    """Copy the cell's tree into the target layout below parent, each layer onto its own index."""
    copy = target.create_cell(f"{cell.name}_COPY")
    mapping = db.CellMapping()
    mapping.for_single_cell_full(target, copy.cell_index(), source, cell.cell_index())
    layer_mapping = db.LayerMapping()
    for key, index in layer_indexes(source).items():
        if key in layers:
            layer_mapping.map(index, layers[key])
    copy.copy_tree_shapes(cell, mapping, layer_mapping)
    parent.insert(db.CellInstArray(copy.cell_index(), db.Trans()))


def xor_deep(layout, layout_cell, kit, kit_cell, keys, threads):
    # Regions of one deep shape store taken from one layout and top cell share one hierarchy, so
    # both memories are copied below one top cell and their XOR stays hierarchical.
    both = db.Layout()
    both.dbu = kit.dbu
    top = both.create_cell("MEMORY_XOR")
    ours = {key: both.insert_layer(db.LayerInfo()) for key in keys}
    theirs = {key: both.insert_layer(db.LayerInfo()) for key in keys}
    copy_below(both, top, layout, layout_cell, ours)
    copy_below(both, top, kit, kit_cell, theirs)
    store = db.DeepShapeStore()
    store.threads = threads
    for key in keys:
        start = time.monotonic()
        ours_region = db.Region(top.begin_shapes_rec(ours[key]), store)
        theirs_region = db.Region(top.begin_shapes_rec(theirs[key]), store)
        xor = ours_region ^ theirs_region
        ours_labels = db.Texts(top.begin_shapes_rec(ours[key]), store).polygons(1)
        theirs_labels = db.Texts(top.begin_shapes_rec(theirs[key]), store).polygons(1)
        # A deep region's area adds up the merged area of each cell at each placement, so a cell
        # placed twice on one spot counts twice. Only the XOR's area is given, which is 0 exactly
        # when the XOR is empty.
        yield key, {
            "layout area": None,
            "kit area": None,
            "layout empty": ours_region.is_empty(),
            "kit empty": theirs_region.is_empty(),
            "xor polygons": xor.count(),
            "xor area": xor.area(),
            "label xor": (ours_labels ^ theirs_labels).count(),
            "seconds": time.monotonic() - start,
        }


# TILES
class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def xor_tiled(layout, layout_cell, kit, kit_cell, keys, size, threads):
    layout_index, kit_index = layer_indexes(layout), layer_indexes(kit)
    for key in keys:
        start = time.monotonic()
        processor = db.TilingProcessor()
        processor.dbu = kit.dbu
        processor.threads = threads
        processor.tile_size(size, size)
        for side, cell, indexes in (("ours", layout_cell, layout_index), ("theirs", kit_cell, kit_index)):
            processor.input(side, cell.begin_shapes_rec(indexes[key]) if key in indexes else db.Region())
        sums = {"layout area": Sum(), "kit area": Sum(), "xor area": Sum()}
        xor = db.Region()
        processor.output("layout_area", sums["layout area"])
        processor.output("kit_area", sums["kit area"])
        processor.output("xor_area", sums["xor area"])
        processor.output("xor", xor)
        # A layer that fits one tile is processed untiled, without a _tile.
        processor.queue("var whole = is_nil(_tile); var merged = ours.merged; var x = merged ^ theirs;"
                        " _output(layout_area, whole ? merged.area : merged.area(_tile.bbox));"
                        " _output(kit_area, whole ? theirs.area : theirs.area(_tile.bbox));"
                        " _output(xor_area, whole ? x.area : x.area(_tile.bbox)); _output(xor, x)")
        processor.execute(f"memory xor {layer_label(key)}")
        yield key, {
            "layout area": sums["layout area"].value,
            "kit area": sums["kit area"].value,
            "layout empty": sums["layout area"].value == 0,
            "kit empty": sums["kit area"].value == 0,
            "xor polygons": xor.count(),
            "xor area": sums["xor area"].value,
            "label xor": None,
            "seconds": time.monotonic() - start,
        }


# COMPARISON
def compare(memory_path, layouts, tiles, threads, only):
    kit = read(memory_path)
    kit_cell = memory_top(kit, memory_path)
    name = kit_cell.name
    layout_path, layout = find_memory(layouts, name)
    layout_cell = layout.cell(name)
    if abs(layout.dbu - kit.dbu) > 1e-9:
        fail(f"{name}: database unit {layout.dbu} in {layout_path}, {kit.dbu} in {memory_path}")

    layout_shapes, layout_labels = flat_counts(layout, layout_cell)
    kit_shapes, kit_labels = flat_counts(kit, kit_cell)
    counts = (layout_shapes, kit_shapes, layout_labels, kit_labels)
    keys = sorted(key for key in set().union(*counts) if any(count.get(key, 0) for count in counts))
    if only:
        if only - set(keys):
            missing = ", ".join(layer_label(key) for key in sorted(only - set(keys)))
            fail(f"{name} draws nothing on {missing}")
        keys = [key for key in keys if key in only]

    method = f"tiles of {tiles:g} um" if tiles else "deep mode"
    print(f"{name}: {layout_path} against {memory_path}, {method}")
    print(f"  {'layer':<14} {'layout shapes':>14} {'kit shapes':>11} {'layout um2':>13} {'kit um2':>13}"
          f" {'xor polygons':>12} {'xor um2':>10} {'labels':>11} {'kit labels':>10} {'label xor':>9} {'s':>5}")
    if tiles:
        results = xor_tiled(layout, layout_cell, kit, kit_cell, keys, tiles, threads)
    else:
        results = xor_deep(layout, layout_cell, kit, kit_cell, keys, threads)
    area_unit = kit.dbu * kit.dbu
    differences = 0
    for key, result in results:
        for side, shapes in (("layout", layout_shapes), ("kit", kit_shapes)):
            if result[f"{side} empty"] != (shapes.get(key, 0) == 0):
                fail(f"{name} {layer_label(key)}: the {side}'s {shapes.get(key, 0):,} shapes read as"
                     f" {'nothing' if result[f'{side} empty'] else 'something'}")
        areas = ["-" if result[side] is None else f"{result[side] * area_unit:.3f}"
                 for side in ("layout area", "kit area")]
        label_xor = "-" if result["label xor"] is None else f"{result['label xor']:,}"
        print(f"  {layer_label(key):<14} {layout_shapes.get(key, 0):>14,} {kit_shapes.get(key, 0):>11,}"
              f" {areas[0]:>13} {areas[1]:>13}"
              f" {result['xor polygons']:>12,} {result['xor area'] * area_unit:>10.4f}"
              f" {layout_labels.get(key, 0):>11,} {kit_labels.get(key, 0):>10,} {label_xor:>9}"
              f" {result['seconds']:>5.0f}", flush=True)
        if result["xor polygons"] or result["xor area"] or result["label xor"]:
            differences += 1
    return name, len(keys), differences


# FAULT COPY
def write_fault(layout_path, memory_path, out):
    layout = read(layout_path)
    kit = read(memory_path)
    name = memory_top(kit, memory_path).name
    if not layout.has_cell(name):
        fail(f"no cell {name} in {layout_path}")
    cell = layout.cell(name)
    index = layout.find_layer(*FAULT_LAYER)
    polygons = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    shapes = [] if index is None else list(cell.shapes(index).each(polygons))
    if not shapes:
        fail(f"{name} has no shape on {FAULT_LAYER[0]}/{FAULT_LAYER[1]} in its top cell")
    moved = shapes[0]
    before = moved.bbox()
    moved.transform(db.Trans(FAULT_SHIFT, 0))
    layout.write(str(out))
    print(f"memory xor: {name} {layer_label(FAULT_LAYER)} shape {before} moved"
          f" {FAULT_SHIFT * layout.dbu:.3f} um east, written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("memories", nargs="+", type=pathlib.Path, help="each memory's own GDS")
    parser.add_argument("--layout", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--tiles", type=float, help="tile size in um, for a flat XOR in tiles")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="a layer/datatype to compare alone (8/0)")
    parser.add_argument("--fault", type=pathlib.Path, help="write a copy of the layout with one shape moved")
    args = parser.parse_args()
    if args.fault:
        if len(args.layout) != 1 or len(args.memories) != 1:
            fail("--fault takes one layout and one memory")
        return write_fault(args.layout[0], args.memories[0], args.fault)

    start = time.monotonic()
    layouts = [(path, read(path)) for path in args.layout]
    only = {tuple(int(number) for number in layer.split("/")) for layer in args.only}
    results = [compare(path, layouts, args.tiles, args.threads, only) for path in args.memories]
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    print(f"memory xor: {time.monotonic() - start:.0f} s, peak resident {peak:.2f} GB")
    failed = [(name, layers, differences) for name, layers, differences in results if differences]
    for name, layers, differences in failed:
        print(f"FAIL {name}: {differences} of {layers} layers differ from its own GDS")
    if failed:
        sys.exit(f"FAIL memory xor: {len(failed)} of {len(results)} memories differ from their own GDS")
    for name, layers, _ in results:
        print(f"PASS {name}: {layers} layers, no difference from its own GDS")


if __name__ == "__main__":
    main()
