"""Draw a PNG of a GDS with the kit's layer colours, whole or in a window.

Usage: picture_gds.py GDS LAYERS.lyp OUT.png [--top T] [--window x1,y1,x2,y2 um] [--width PX]
       [--layers 8/0,8/22,...]  (only these layers shown)
Exits with 1 when the GDS or its top cell is missing or nothing is drawn.
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lyp")
    parser.add_argument("out")
    parser.add_argument("--top")
    parser.add_argument("--window")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--layers")
    args = parser.parse_args()
    view = lay.LayoutView()
    try:
        index = view.load_layout(args.gds, True)
    except Exception as error:  # klayout raises its own error types
        print(f"FAIL picture: cannot read {args.gds}: {error}")
        sys.exit(1)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None or top.bbox().empty():
        print(f"FAIL picture: no top cell with shapes in {args.gds}")
        sys.exit(1)
    view.cellview(index).cell = top
    view.load_layer_props(args.lyp)
    if args.layers:
        wanted = set(args.layers.split(","))
        it = view.begin_layers()
        while not it.at_end():
            node = it.current()
            source = f"{node.source_layer}/{node.source_datatype}"
            node.visible = source in wanted
            it.next()
    view.max_hier()
    box = top.dbbox()
    if args.window:
        x1, y1, x2, y2 = (float(v) for v in args.window.split(","))
        box = db.DBox(x1, y1, x2, y2)
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, {box}")


if __name__ == "__main__":
    main()
