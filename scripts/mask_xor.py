"""Compare two GDS files of one block mask by mask, by a flat XOR of each merged layer.

Any difference on a base layer fails, and so does a layer that the kit's table does not class.
"""

import argparse
import collections
import pathlib
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
METAL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
FRONT_END = {"Substrate", "Activ", "GatPoly", "PolyRes", "Cont", "NWell", "PWell", "isoNWell", "nBuLay",
             "nBuLayCut", "RedBuLay", "pSD", "nSD", "SalBlock", "ThickGateOx", "EXTBlock", "NLDB", "PLDB",
             "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "BiWind", "BasPoly", "EmWind",
             "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind", "Varicap"}
# Cell markers make no mask, but only the cells draw them, and a metal-only change moves no cell,
# so they are held to the base layers' rule.
CELL_MARKERS = {"DigiBnd", "DigiSub", "SRAM", "prBoundary", "TEXT"}
MASK_PURPOSES = {"drawing", "pin", "filler", "mask", "slit", "block", "OPC", "iOPC"}
TEXT_PURPOSES = {"text", "label"}
REQUIRED = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing"]
SHAPES = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def parse_layer(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is no layer/datatype")
    return int(match[1]), int(match[2])


# KIT LAYER TABLE
def kit_layers(path):
    if not path.exists():
        fail(f"the kit's layer properties {path} are missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    names = {}
    for properties in root.iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        match = re.match(r"(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        fail(f"{path} names no layer")
    return names


def classify(key, names):
    """Return the layer's name, its class, and its mask or the reason it is none."""
    name = names.get(key)
    if name is None:
        return "-", "unknown", "-"
    layer, _, purpose = name.partition(".")
    if layer in METAL or layer in FRONT_END:
        kind = "metal" if layer in METAL else "base"
        if purpose in MASK_PURPOSES:
            return name, kind, layer
        return name, kind, "(text)" if purpose in TEXT_PURPOSES else "(marker)"
    if layer in CELL_MARKERS:
        return name, "base", "(text)" if purpose in TEXT_PURPOSES or layer == "TEXT" else "(marker)"
    return name, "unclassed", "-"


# READING
def read(path, top_name):
    if not path.exists():
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    if top.is_empty() or top.bbox().empty():
        fail(f"{path}: {top_name} is empty")
    return layout, top


def layer_indexes(layout):
    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    return {(info.layer, info.datatype): index for index, info in infos.items()}


def flat_counts(layout, top):
    """Shapes and labels per layer in a flat read of the top cell, worked out through the hierarchy."""
    placements = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if placements[cell_index]:
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += placements[cell_index] * instance.size()
    shapes, labels = collections.Counter(), collections.Counter()
    for key, index in layer_indexes(layout).items():
        for cell_index, count in placements.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if count and not cell_shapes.is_empty():
                texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
                shapes[key] += count * (cell_shapes.size() - texts)
                labels[key] += count * texts
    return shapes, labels


# XOR IN TILES
class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def xor_layer(sides, key, tile_size, threads):
    processor = db.TilingProcessor()
    processor.dbu = sides[0]["layout"].dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    for side, name in zip(sides, ("before", "after")):
        index = side["indexes"].get(key)
        processor.input(name, side["top"].begin_shapes_rec(index) if index is not None else db.Region())
    sums = {name: Sum() for name in ("before_area", "after_area", "xor_area")}
    xor = db.Region()
    for name, receiver in sums.items():
        processor.output(name, receiver)
    processor.output("xor", xor)
    # A layer that fits one tile is processed untiled, without a _tile.
    processor.queue("var whole = is_nil(_tile); var a = before.merged; var b = after.merged; var x = a ^ b;"
                    " _output(before_area, whole ? a.area : a.area(_tile.bbox));"
                    " _output(after_area, whole ? b.area : b.area(_tile.bbox));"
                    " _output(xor_area, whole ? x.area : x.area(_tile.bbox)); _output(xor, x)")
    processor.execute(f"mask xor {layer_text(key)}")
    return {name: receiver.value for name, receiver in sums.items()}, xor.merged().count()


def label_difference(sides, key):
    """Labels that one side places and the other does not, by string and position."""
    found = []
    for side in sides:
        labels = collections.Counter()
        index = side["indexes"].get(key)
        if index is not None:
            iterator = side["top"].begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                labels[(text.string, text.x, text.y)] += 1
                iterator.next()
        found.append(labels)
    return sum(((found[0] - found[1]) + (found[1] - found[0])).values())


# COMPARISON
def compare(before_path, after_path, top_name, names, tile_size, threads, report):
    start = time.monotonic()
    sides = []
    for path in (before_path, after_path):
        layout, top = read(path, top_name)
        shapes, labels = flat_counts(layout, top)
        if not sum(shapes.values()):
            fail(f"{path}: {top_name} draws no shape")
        sides.append({"path": path, "layout": layout, "top": top, "indexes": layer_indexes(layout),
                      "shapes": shapes, "labels": labels})
    if abs(sides[0]["layout"].dbu - sides[1]["layout"].dbu) > 1e-9:
        fail(f"database unit {sides[0]['layout'].dbu} in {before_path}, {sides[1]['layout'].dbu} in {after_path}")
    for side in sides:
        empty = [name for name in REQUIRED
                 if not any(side["shapes"][key] for key, kit in names.items() if kit == name)]
        if empty:
            fail(f"{side['path']}: nothing drawn on {', '.join(empty)}")

    keys = sorted(key for key in set(sides[0]["indexes"]) | set(sides[1]["indexes"])
                  if any(side["shapes"][key] or side["labels"][key] for side in sides))
    unit = sides[0]["layout"].dbu ** 2
    print(f"mask xor: {before_path} against {after_path}, top cell {top_name},"
          f" tiles of {tile_size:g} um, {threads} threads", file=report, flush=True)
    header = (f"{'layer':<7} {'name':<19} {'class':<9} {'mask':<10} {'shapes before':>13} {'shapes after':>13}"
              f" {'um2 before':>13} {'um2 after':>13} {'xor polygons':>12} {'xor um2':>10}"
              f" {'labels before':>13} {'labels after':>13} {'label diff':>10} {'s':>4}")
    print(header, file=report, flush=True)

    rows = []
    for key in keys:
        layer_start = time.monotonic()
        name, kind, mask = classify(key, names)
        areas, polygons = xor_layer(sides, key, tile_size, threads)
        labels = label_difference(sides, key) if any(side["labels"][key] for side in sides) else 0
        for side, area in zip(sides, (areas["before_area"], areas["after_area"])):
            if (area == 0) != (side["shapes"][key] == 0):
                fail(f"{layer_text(key)}: {side['shapes'][key]:,} shapes in {side['path']} merge to {area} dbu2")
        row = {"key": key, "name": name, "class": kind, "mask": mask, "polygons": polygons,
               "xor": areas["xor_area"] * unit, "labels": labels}
        rows.append(row)
        print(f"{key[0]:>3}/{key[1]:<3} {name:<19} {kind:<9} {mask:<10}"
              f" {sides[0]['shapes'][key]:>13,} {sides[1]['shapes'][key]:>13,}"
              f" {areas['before_area'] * unit:>13.3f} {areas['after_area'] * unit:>13.3f}"
              f" {polygons:>12,} {row['xor']:>10.4f}"
              f" {sides[0]['labels'][key]:>13,} {sides[1]['labels'][key]:>13,} {labels:>10,}"
              f" {time.monotonic() - layer_start:>4.0f}", file=report, flush=True)

    differing = [row for row in rows if row["polygons"] or row["xor"] or row["labels"]]
    print("\nDIFFERING LAYERS", file=report)
    for row in differing:
        print(f"  {layer_text(row['key'])} {row['name']} ({row['class']}): {row['polygons']:,} polygons,"
              f" {row['xor']:.4f} um2, {row['labels']:,} labels", file=report)
    if not differing:
        print("  none", file=report)

    masks = sorted({row["mask"] for row in differing if not row["mask"].startswith(("(", "-"))})
    print("\nCHANGED MASKS", file=report)
    for mask in masks:
        area = sum(row["xor"] for row in differing if row["mask"] == mask)
        kind = next(row["class"] for row in differing if row["mask"] == mask)
        print(f"  {mask} ({kind}): {area:.4f} um2", file=report)
    if not masks:
        print("  none", file=report)
    others = [f"{layer_text(row['key'])} {row['name']}" for row in differing if row["mask"].startswith("(")]
    print(f"  Text, label and marker datatypes are not masks and are not listed here"
          f"{' (differing: ' + ', '.join(others) + ')' if others else ''}.", file=report)

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    print(f"\nmask xor: {len(rows)} layers, {time.monotonic() - start:.0f} s, peak resident {peak:.2f} GB",
          file=report)
    failures = [f"{layer_text(row['key'])} is not in the kit's layer table" for row in rows
                if row["class"] == "unknown"]
    failures += [f"{layer_text(row['key'])} {row['name']} is neither a base nor a metal layer" for row in rows
                 if row["class"] == "unclassed"]
    failures += [f"base layer {layer_text(row['key'])} {row['name']} differs by {row['polygons']:,} polygons,"
                 f" {row['xor']:.4f} um2, {row['labels']:,} labels" for row in differing if row["class"] == "base"]
    for failure in failures:
        print(f"FAIL {failure}", file=report)
    if failures:
        print(f"FAIL mask xor: {len(failures)} of {len(rows)} layers fail", file=report)
    else:
        changed = f"metal masks that change: {', '.join(masks)}" if masks else "no mask changes"
        print(f"PASS mask xor: no base layer differs, {changed}", file=report)
    return not failures


# FAULT COPY
def merged(cell, index):
    return db.Region(cell.shapes(index)).merged()


def move_shape(cell, index, shift):
    """Move the first shape of the cell whose move changes the cell's merged layer."""
    before = merged(cell, index)
    for shape in list(cell.shapes(index).each(SHAPES)):
        box = shape.dbbox()
        shape.transform(db.Trans(shift, 0))
        if not (merged(cell, index) ^ before).is_empty():
            return box
        shape.transform(db.Trans(-shift, 0))
    return None


def write_fault(source, top_name, key, shift_um, out):
    layout, top = read(source, top_name)
    index = layout.find_layer(*key)
    if index is None:
        fail(f"{source} draws nothing on {layer_text(key)}")
    shift = round(shift_um / layout.dbu)

    # Top-level shapes first. Otherwise one placement of a cell that draws the layer gets its own
    # copy of that cell, so that only this placement changes.
    where = top.name
    box = move_shape(top, index, shift)
    if box is None:
        for instance in top.each_inst():
            child = instance.cell
            if instance.is_regular_array() or child.shapes(index).is_empty():
                continue
            variant = child.dup()
            instance.cell_index = variant.cell_index()
            box = move_shape(variant, index, shift)
            if box is not None:
                where = f"{child.name} at {instance.dcplx_trans.disp} (copied as {variant.name})"
                break
            instance.cell_index = child.cell_index()
            layout.delete_cell(variant.cell_index())
    if box is None:
        fail(f"no shape on {layer_text(key)} in {top_name} or its placed cells could be moved")
    layout.write(str(out))
    print(f"mask xor: {layer_text(key)} shape {box} in {where} moved {shift * layout.dbu:.3f} um east,"
          f" written to {out}")


class Both:
    def __init__(self, *files):
        self.files = files

    def write(self, text):
        for file in self.files:
            file.write(text)

    def flush(self):
        for file in self.files:
            file.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", type=pathlib.Path, help="the GDS before and after, or one to --move in")
    parser.add_argument("--top", default="suleja_cas")
    parser.add_argument("--layers", type=pathlib.Path, help="the kit's layer properties")
    parser.add_argument("--tiles", type=float, default=200, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--move", type=parse_layer, help="layer/datatype of the shape to move (1/0)")
    parser.add_argument("--shift", type=float, default=0.1, help="distance in um to move it east")
    parser.add_argument("--out", type=pathlib.Path, help="the copy with the moved shape")
    args = parser.parse_args()
    if args.move:
        if len(args.layouts) != 1 or not args.out:
            parser.error("--move takes one layout and --out")
        try:
            return write_fault(args.layouts[0], args.top, args.move, args.shift, args.out)
        except CheckError as error:
            sys.exit(f"FAIL mask xor: {error}")
    if len(args.layouts) != 2 or not args.layers:
        parser.error("give the GDS before and after the change, and --layers")

    report = sys.stdout
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        report = Both(sys.stdout, open(args.report, "w"))
    try:
        passed = compare(*args.layouts, args.top, kit_layers(args.layers), args.tiles, args.threads, report)
    except CheckError as error:
        print(f"FAIL mask xor: {error}", file=report, flush=True)
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
