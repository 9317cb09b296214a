#!/usr/bin/env python3

import argparse
import re
import sys

LAYER = "TopMetal2"
GDS_LAYER = 134                        # every TopMetal2 purpose in the kit's layer map
DEF_SECTIONS = ("PINS", "NETS", "SPECIALNETS", "FILLS", "VIAS")


def lef_vias(paths):
    """Names of LEF vias that have a TopMetal2 shape."""
    names = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"(?ims)^\s*via\s+(\S+).*?^\s*end\s+\1\b", text):
            if re.search(rf"\bLAYER\s+{LAYER}\b", match.group(0)):
                names.add(match.group(1))
    return names


def check_def(path, vias):
    """TopMetal2 shapes in the drawn sections of a DEF: pins, wires, vias and fill."""
    found = []
    section = None
    statement = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in DEF_SECTIONS and len(words) > 1:
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += [(number, word) for word in words]
        if not line.rstrip().endswith(";"):
            continue
        name = statement[1][1] if len(statement) > 1 else ""
        if section == "VIAS" and any(word == LAYER for _, word in statement):
            vias.add(name)
        elif section != "VIAS":
            for line_number, word in statement:
                if word == LAYER or word in vias:
                    found.append(f"{path}:{line_number}: {section} {name} uses {word}")
                    break
        statement = []
    return found


def check_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != GDS_LAYER:
            continue
        for top in layout.top_cells():
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                found.append(f"{path}: {count} shapes on {info.layer}/{info.datatype} under {top.name}")
    return found


def write_fault(source, target):
    """A copy with one shape moved to TopMetal2."""
    if source.endswith(".def"):
        text = open(source).read()
        start = text.index("\nSPECIALNETS ")
        match = re.compile(r"ROUTED (\w+) ").search(text, start)
        text = text[:match.start(1)] + LAYER + text[match.end(1):]
        open(target, "w").write(text)
        print(f"{target}: the first special wire moved from {match.group(1)} to {LAYER}")
    else:
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        top = layout.top_cells()[0]
        index = layout.layer(GDS_LAYER, 0)
        top.shapes(index).insert(db.Box(0, 0, 2000, 2000))
        layout.write(target)
        print(f"{target}: a 2 um box on {GDS_LAYER}/0 in {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="DEF or GDS files")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias a DEF may use")
    parser.add_argument("--fault", metavar="COPY", help="write a copy of the one file with a TopMetal2 shape")
    args = parser.parse_args()

    if args.fault:
        write_fault(args.files[0], args.fault)
        return 0

    vias = lef_vias(args.lef)
    failures = 0
    for path in args.files:
        try:
            found = check_def(path, set(vias)) if path.endswith(".def") else check_gds(path)
        except Exception as error:
            print(f"FAIL {path}: not read ({error})")
            failures += 1
            continue
        if found:
            failures += 1
            print(f"FAIL {path}: {len(found)} {LAYER} shape groups")
            for line in found[:5]:
                print(f"    {line}")
        else:
            print(f"PASS {path}: nothing on {LAYER}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
