#!/usr/bin/env python3
"""Places for the spare clusters: every register within reach of one, as few as a greedy cover finds."""
import argparse
import heapq
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    core = None
    cells = []
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif words[0] == "ROW" and units:
            x, y = float(words[3]) / units, float(words[4]) / units
            site_width, site_height = sizes[words[2]]
            row = (x, y, x + int(words[7]) * site_width, y + site_height)
            core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                             max(core[2], row[2]), max(core[3], row[3]))
        elif section == "components" and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                continue
            master = words[2]
            if master not in sizes:
                raise SystemExit(f"spare_places: no LEF size for {master}")
            width, height = sizes[master]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(1)) / units, int(found.group(2)) / units
            cells.append((words[1], master, x, y, width, height))
    if units is None or core is None or not cells:
        raise SystemExit(f"spare_places: {path} has no units, rows or components")
    return core, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--keep-out", type=float, required=True, help="um round every memory")
    parser.add_argument("--edge", type=float, nargs=2, default=(25.0, 10.0), help="um from the core edge, x and y")
    parser.add_argument("--grid", type=float, default=5.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    (left, bottom, right, top), cells = read_def(args.def_file, sizes)

    registers = [(x + width / 2, y + height / 2) for _, master, x, y, width, height in cells
                 if re.match(r"sg13g2_s?df", master)]
    keep_outs = [(x - args.keep_out, y - args.keep_out, x + width + args.keep_out, y + height + args.keep_out)
                 for _, master, x, y, width, height in cells if master.startswith("RM_")]
    edge_x, edge_y = args.edge

    def free(x, y):
        if not (left + edge_x <= x <= right - edge_x and bottom + edge_y <= y <= top - edge_y):
            return False
        return not any(box[0] < x < box[2] and box[1] < y < box[3] for box in keep_outs)

    # REGISTERS BY BIN
    grid = args.grid
    bins = {}
    for index, (x, y) in enumerate(registers):
        bins.setdefault((int(x // grid), int(y // grid)), []).append(index)
    span = int(args.reach // grid) + 1

    def reached(x, y):
        column, row = int(x // grid), int(y // grid)
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for index in bins.get((column + dx, row + dy), ()):
                    rx, ry = registers[index]
                    if abs(rx - x) + abs(ry - y) <= args.reach:
                        found.append(index)
        return found

    # CANDIDATES
    candidates = []
    y = bottom + edge_y
    while y <= top - edge_y:
        x = left + edge_x
        while x <= right - edge_x:
            if free(x, y):
                near = reached(x, y)
                if near:
                    candidates.append((round(x, 2), round(y, 2), set(near)))
            x += grid
        y += grid

    # GREEDY COVER
    uncovered = set(range(len(registers)))
    heap = [(-len(near), index) for index, (_, _, near) in enumerate(candidates)]
    heapq.heapify(heap)
    places = []
    while uncovered:
        if not heap:
            raise SystemExit(f"spare_places: {len(uncovered)} registers out of reach of any free place")
        count, index = heapq.heappop(heap)
        fresh = len(candidates[index][2] & uncovered)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        x, y, near = candidates[index]
        places.append((x, y, near))
        uncovered -= near

    # A place whose registers all lie within reach of others goes again, fewest first.
    counts = [0] * len(registers)
    for _, _, near in places:
        for index in near:
            counts[index] += 1
    kept = []
    for x, y, near in sorted(places, key=lambda place: len(place[2])):
        if all(counts[index] > 1 for index in near):
            for index in near:
                counts[index] -= 1
        else:
            kept.append((x, y, near))
    places = kept

    # Two places whose own registers one free point reaches give way to it, until no pair does.
    covering = [[] for _ in registers]
    for index, (_, _, near) in enumerate(candidates):
        for register in near:
            covering[register].append(index)
    merged = True
    while merged:
        merged = False
        counts = [0] * len(registers)
        for _, _, near in places:
            for index in near:
                counts[index] += 1
        for first in range(len(places)):
            for second in range(first + 1, len(places)):
                (x1, y1, near1), (x2, y2, near2) = places[first], places[second]
                if abs(x1 - x2) + abs(y1 - y2) > 4 * args.reach:
                    continue
                own = {index for index in near1 | near2 if counts[index] - (index in near1) - (index in near2) < 1}
                if not own:
                    continue
                found = next((candidates[index] for index in covering[next(iter(own))] if own <= candidates[index][2]), None)
                if found:
                    places = [place for index, place in enumerate(places) if index not in (first, second)]
                    places.append(found)
                    merged = True
                    break
            if merged:
                break

    for x, y, near in places:
        print(f"{x:.2f} {y:.2f} {len(near)}")
    print(f"spare_places: {len(places)} places for {len(registers)} registers within {args.reach} um",
          file=sys.stderr)


if __name__ == "__main__":
    main()
