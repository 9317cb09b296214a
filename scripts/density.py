#!/usr/bin/env python3

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layer, purposes that count as drawn, purposes taken away, global rules, window rules, window width
LAYERS = [
    ("Activ", ["drawing", "filler", "mask"], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", ["drawing", "filler"], [], ("GFil_g", None), (None, None), "MFil_h_w"),
    ("Metal1", ["drawing", "filler"], ["slit"], ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal2", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal3", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal4", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal5", ["drawing", "filler"], ["slit"], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", ["drawing", "filler"], ["slit"], ("TM1_c", "TM1_d"), (None, None), "MFil_h_w"),
    ("TopMetal2", ["drawing", "filler"], ["slit"], ("TM2_c", "TM2_d"), (None, None), "MFil_h_w"),
]
OUTLINE_LAYER = "prBoundary.drawing"


class InputError(Exception):
    pass


def read_layer_map(path):
    """Layer name to (GDS layer, datatype), from the kit's layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer map {path} not read ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[name] = (int(source.group(1)), int(source.group(2)))
    if not names:
        raise InputError(f"layer map {path} holds no layer")
    return names


def read_rules(paths):
    """Rule values of the kit, later files overriding earlier ones as in the density deck."""
    rules = {}
    for path in paths:
        try:
            rules.update(json.load(open(path))["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"rule file {path} not read ({error})")
    return rules


def layer_region(layout, top, layer_map, name, purposes, store, map_path):
    """The merged shapes of some purposes of one layer, through the whole hierarchy."""
    region = db.Region()
    for purpose in purposes:
        key = f"{name}.{purpose}"
        if key not in layer_map:
            raise InputError(f"layer {key} is not in the layer map {map_path}")
        index = layout.find_layer(*layer_map[key])
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index), store)
            region = shapes if region.is_empty() else region + shapes
    # Merged first: the AND of the unmerged memory arrays with the outline runs out of memory.
    region.merge()
    return region


def window_origins(low, high, width, step):
    """Window starts along one axis: a regular grid from the low edge, and one window ending on
    the high edge where the grid falls short of it."""
    if high - low <= width:
        return [low]
    count = 1 + (high - low - width) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + width < high:
        starts.append(high - width)
    return starts


def percent(value):
    return "-" if value is None else f"{100 * value:.2f}"


def limit_text(low, high):
    if low is None and high is None:
        return "no rule"
    if high is None:
        return f"at least {percent(low)}"
    if low is None:
        return f"at most {percent(high)}"
    return f"{percent(low)} to {percent(high)}"


def verdict(value, low, high):
    if low is not None and value < low:
        return "below"
    if high is not None and value > high:
        return "above"
    return "within" if low is not None or high is not None else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties file")
    parser.add_argument("--rules", action="append", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        lines = measure(args)
    except InputError as error:
        print(f"density: FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    return 0


def measure(args):
    layer_map = read_layer_map(args.layers)
    rules = read_rules(args.rules)

    # LAYOUT
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise InputError(f"{args.gds} not read ({error})")
    if layout.cells() == 0:
        raise InputError(f"{args.gds} holds no cell")
    if not layout.has_cell(args.top):
        tops = ", ".join(cell.name for cell in layout.top_cells())
        raise InputError(f"{args.gds} has no cell {args.top} (top cells: {tops or 'none'})")
    top = layout.cell(args.top)
    if top.bbox().empty():
        raise InputError(f"{args.top} in {args.gds} is empty")

    # A cell that is only referenced was not merged, and its layout would be missing from every
    # figure below.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise InputError(f"cells referenced but not defined in {args.gds}: {', '.join(ghosts[:10])}")

    # OUTLINE
    outline_region = db.Region()
    if OUTLINE_LAYER in layer_map:
        index = layout.find_layer(*layer_map[OUTLINE_LAYER])
        if index is not None:
            outline_region = db.Region(top.shapes(index))
    outline_source = f"{OUTLINE_LAYER} of {args.top}"
    if outline_region.is_empty():
        outline_region = db.Region(top.bbox())
        outline_source = f"bounding box of {args.top}"
    outline = outline_region.bbox()
    outline_area = outline_region.area()
    dbu = layout.dbu

    lines = [
        f"gds      {args.gds}",
        f"top      {args.top}",
        f"outline  {outline.width() * dbu:.3f} x {outline.height() * dbu:.3f} um, "
        f"{outline_area * dbu * dbu:,.1f} um2 ({outline_source})",
    ]

    # PLACED BLOCKS
    # Cells under the top that cover at least 1% of the outline, with their shape count, so that a
    # block drawn as an empty frame shows at once. Shapes are counted through the hierarchy, since
    # the memories hold several hundred million once flattened.
    counts = {}

    def shape_count(cell):
        if cell.cell_index() not in counts:
            own = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            counts[cell.cell_index()] = own + sum(instance.size() * shape_count(instance.cell)
                                                  for instance in cell.each_inst())
        return counts[cell.cell_index()]

    blocks = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.bbox().width() * cell.bbox().height() * 100 >= outline_area:
            blocks[cell.name] = blocks.get(cell.name, 0) + instance.size()
    for name, count in sorted(blocks.items()):
        shapes = shape_count(layout.cell(name))
        state = "layout merged" if shapes else "EMPTY, not merged"
        lines.append(f"block    {name} x{count}: {shapes:,} shapes, {state}")

    # WINDOWS
    # The outline is cut at every window edge, and each piece is measured once. A window is the
    # sum of its pieces and the outline the sum of all.
    widths = {}
    for *_, width_rule in LAYERS:
        if width_rule not in rules:
            raise InputError(f"rule {width_rule} is not among the kit's rule values")
        widths[width_rule] = int(round(float(rules[width_rule]) / dbu))
    windows = []
    for width in sorted(set(widths.values())):
        for x in window_origins(outline.left, outline.right, width, width // 2):
            for y in window_origins(outline.bottom, outline.top, width, width // 2):
                windows.append((width, db.Box(x, y, min(x + width, outline.right), min(y + width, outline.top))))
    x_cuts = sorted({outline.left, outline.right} | {box.left for _, box in windows} | {box.right for _, box in windows})
    y_cuts = sorted({outline.bottom, outline.top} | {box.bottom for _, box in windows} | {box.top for _, box in windows})
    pieces = [db.Box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1])
              for i in range(len(x_cuts) - 1) for j in range(len(y_cuts) - 1)]
    piece_outline = [(outline_region & db.Region(piece)).area() for piece in pieces]

    # LAYERS
    # The layers stay hierarchical, since the memory arrays flattened hold several hundred million
    # shapes. The area of a hierarchical region counts overlapping instances twice, so every area is
    # taken after the AND with the outline, whose result is free of overlaps.
    store = db.DeepShapeStore()
    store.threads = 1

    lines.append("")
    header = (f"{'layer':<10} {'area um2':>13} {'global %':>9} {'limit %':>16} {'':>6}  "
              f"{'window um':>9} {'min %':>7} {'max %':>7} {'limit %':>16} {'':>6}  rules")
    lines.append(header)
    lines.append("-" * len(header))
    summary = []
    for name, purposes, removed, global_rules, window_rules, width_rule in LAYERS:
        for rule in global_rules + window_rules:
            if rule is not None and rule not in rules:
                raise InputError(f"rule {rule} is not among the kit's rule values")
        global_low, global_high = (None if rule is None else float(rules[rule]) for rule in global_rules)
        window_low, window_high = (None if rule is None else float(rules[rule]) for rule in window_rules)

        region = layer_region(layout, top, layer_map, name, purposes, store, args.layers)
        if removed:
            region -= layer_region(layout, top, layer_map, name, removed, store, args.layers)
        region &= outline_region
        piece_area = [region.area(piece) if inside else 0 for piece, inside in zip(pieces, piece_outline)]
        area = sum(piece_area)
        density = area / outline_area

        width = widths[width_rule]
        densities = []
        for window_width, window in windows:
            if window_width != width:
                continue
            inside = [index for index, piece in enumerate(pieces) if window.contains(piece.center())]
            densities.append(sum(piece_area[index] for index in inside) /
                             sum(piece_outline[index] for index in inside))
        low, high = min(densities), max(densities)

        global_state = verdict(density, global_low, global_high)
        window_state = "-"
        if window_low is not None or window_high is not None:
            window_state = verdict(low, window_low, window_high)
            if window_state == "within":
                window_state = verdict(high, window_low, window_high)
        named = " ".join(rule.replace("_", ".", 1) for rule in global_rules + window_rules if rule)
        lines.append(f"{name:<10} {area * dbu * dbu:>13,.1f} {percent(density):>9} "
                     f"{limit_text(global_low, global_high):>16} {global_state:>6}  "
                     f"{width * dbu:>9.0f} {percent(low):>7} {percent(high):>7} "
                     f"{limit_text(window_low, window_high):>16} {window_state:>6}  {named}")
        for state, scope in ((global_state, "global"), (window_state, "window")):
            if state in ("below", "above"):
                summary.append(f"{name} {scope} {state}")

    lines.append("")
    for width in sorted(set(widths.values())):
        count = sum(1 for window_width, _ in windows if window_width == width)
        lines.append(f"windows  {count} of {width * dbu:.0f} um, stepped by {width // 2 * dbu:.0f} um, "
                     f"the last row and column ending on the outline")
    lines.append(f"outside the kit's limits: {', '.join(summary) if summary else 'none'}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
