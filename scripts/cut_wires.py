#!/usr/bin/env python3

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1")}
# A cut takes the wiring at a lost pin back to its first via onto Metal4, so that the pin is free on
# the layers below and no lone via is left.
CUT_LAYERS = {"Metal1", "Metal2", "Metal3"}
# Joins lie on a segment in its layer's own direction, so that they are on a track, and away from
# the segment's ends where the segment allows it.
ATTACH_LAYERS = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical"}
JOIN_MARGIN = 800
JOIN_AVOID = 2000
GIVE_UP = 4
METAL4_AFTER = 2
POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+) \)")


def fail(message):
    print(f"cut_wires: FAIL {message}")
    sys.exit(1)


VIA_SHAPES = {}
HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100, "TopMetal1": 820}


def read_vias(path):
    name = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            VIA_SHAPES[name] = []
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and layer in LAYERS and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (int(round(float(value) * 1000)) for value in words[1:5])
            VIA_SHAPES[name].append((layer, (x1, y1, x2, y2)))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = layer = None


class Statement:
    """One shape of a net's wiring as the router writes it: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = text
        body = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", text).rstrip().rstrip(";").strip()
        words = body.split()
        self.layer = words[0]
        if self.layer not in LAYERS:
            fail(f"cannot read the layer of '{text.strip()}'")
        rest = body[len(self.layer):].strip()
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        if len(points) == 2 and not tail:
            (x1, y1), (x2, y2) = points
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            self.kind = "segment"
            half = HALF_WIDTH[self.layer]
            self.shapes = [(self.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
            self.centre = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            self.line = (x1, y1, x2, y2)
        elif len(points) == 1 and len(tail) == 1:
            x, y = int(points[0][0]), int(points[0][1])
            prefix = re.match(r"(TopVia1|Via\d)_", tail[0])
            if not prefix or VIAS[prefix.group(1)][0] != self.layer:
                fail(f"cannot read the via of '{text.strip()}'")
            self.kind = "via"
            self.name = prefix.group(1)
            self.point = (x, y)
            if tail[0] not in VIA_SHAPES:
                fail(f"the LEF has no via {tail[0]}")
            self.shapes = [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in VIA_SHAPES[tail[0]]]
        elif len(points) == 1 and tail[:1] == ["RECT"]:
            x, y = int(points[0][0]), int(points[0][1])
            found = re.search(r"RECT \( ([-\d]+) ([-\d]+) ([-\d]+) ([-\d]+) \)", rest)
            if not found:
                fail(f"cannot read the patch of '{text.strip()}'")
            dx1, dy1, dx2, dy2 = map(int, found.groups())
            self.kind = "rect"
            self.shapes = [(self.layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
        else:
            fail(f"cannot read '{text.strip()}'")

    def touches(self, other, layers):
        for layer, a in self.shapes:
            if layer not in layers:
                continue
            for other_layer, b in other.shapes:
                if other_layer == layer and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    return True
        return False

    def on_box(self, box, layer):
        return any(l == layer and s[0] <= box[2] and box[0] <= s[2] and s[1] <= box[3] and box[1] <= s[3]
                   for l, s in self.shapes)


def prune(statements, pins, name, mode="metal3"):
    nodes = {}
    edges = []

    def node(layer, point):
        return nodes.setdefault((layer, point), len(nodes))

    for index, s in enumerate(statements):
        if s.kind == "via":
            lower, upper = VIAS[s.name]
            edges.append((node(lower, s.point), node(upper, s.point), index))
        elif s.kind == "segment":
            x1, y1, x2, y2 = s.line
            node(s.layer, (x1, y1))
            node(s.layer, (x2, y2))
        else:
            x, y = re.findall(r"\( ([-\d]+) ([-\d]+) \)", s.text)[0]
            node(s.layer, (int(x), int(y)))
    for index, s in enumerate(statements):
        if s.kind != "segment":
            continue
        x1, y1, x2, y2 = s.centre
        on = sorted(p for (layer, p) in nodes if layer == s.layer and x1 <= p[0] <= x2 and y1 <= p[1] <= y2)
        for a, b in zip(on, on[1:]):
            edges.append((nodes[(s.layer, a)], nodes[(s.layer, b)], index))
    patches = {}
    for index, s in enumerate(statements):
        if s.kind == "rect":
            x, y = re.findall(r"\( ([-\d]+) ([-\d]+) \)", s.text)[0]
            patches.setdefault(nodes[(s.layer, (int(x), int(y)))], []).append(index)
    points = {number: key for key, number in nodes.items()}

    def on_pin(number, boxes):
        layer, (x, y) = points[number]
        return layer == "Metal1" and any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)

    live = set(range(len(edges)))
    around = {}
    for number, (a, b, _) in enumerate(edges):
        around.setdefault(a, set()).add(number)
        around.setdefault(b, set()).add(number)
    start = [n for n in points if on_pin(n, pins["removed"])]
    if pins["removed"] and not start:
        fail(f"no wiring of {name} lies on its lost pin")
    pruned = set()
    ends = []
    at_via = set()
    queue = list(start)
    while queue:
        number = queue.pop()
        if number in pruned:
            continue
        edges_here = [e for e in around.get(number, ()) if e in live]
        if on_pin(number, pins["kept"]) or (len(edges_here) > 1 and number not in start):
            ends.append(points[number])
            continue
        if len(edges_here) > 1:
            fail(f"the lost pin of {name} lies inside its wiring")
        pruned.add(number)
        for e in edges_here:
            a, b, index = edges[e]
            other = b if a == number else a
            s = statements[index]
            # The cut ends below the first via onto Metal4 (metal3), below the via onto Metal5
            # (metal4), or above the via onto Metal4, keeping the Metal4 run as it is (via3).
            stops = ("Via4", "TopVia1") if mode == "metal4" else ("Via3", "Via4", "TopVia1")
            above = ("Metal5", "TopMetal1") if mode == "metal4" else ("Metal4", "Metal5", "TopMetal1")
            if mode == "via3" and s.kind == "via" and s.name == "Via3":
                live.discard(e)
                ends.append(points[other])
                at_via.add(points[other][1])
                continue
            if s.kind == "via" and s.name in stops or s.layer in above:
                ends.append(points[number])
                at_via.add(points[number][1])
                pruned.discard(number)
                continue
            live.discard(e)
            queue.append(other)
    cut = set()
    for index, s in enumerate(statements):
        used = [e for e, (_, _, i) in enumerate(edges) if i == index]
        if used and all(e not in live for e in used):
            cut.add(index)
    for number in pruned:
        cut.update(patches.get(number, []))
    ends = sorted(set(ends))
    return cut, ends, at_via


def split_entry(lines):
    """The pin part and the wiring statements of one net's entry."""
    text = "".join(lines)
    if "+ ROUTED" not in text:
        return lines, []
    head, wiring = text.split("+ ROUTED", 1)
    pieces = re.split(r"\n(?=\s*NEW )", "+ ROUTED" + wiring.rstrip().rstrip(";").rstrip())
    return head, [Statement(piece) for piece in pieces]


def main():
    parser = argparse.ArgumentParser(description="Cuts kept wiring back from lost pins and names where new wiring joins it")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("kept", help="the kept nets with their lost and new pins, from the edit stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="the joins, one a line: net, layer, box")
    parser.add_argument("--half", type=int, default=100, help="half the side of a join, in DEF units")
    parser.add_argument("--lef", required=True, help="the technology LEF, for the vias' shapes")
    parser.add_argument("--kept-out", required=True, help="the kept nets whose wiring stays, in the same form")
    parser.add_argument("--avoid-joins", help="joins that a routing round could not close: net, x, y")
    parser.add_argument("--released", required=True, help="the nets whose wiring on Metal5 is given up")
    arguments = parser.parse_args()
    avoided_joins = []
    if arguments.avoid_joins:
        for line in open(arguments.avoid_joins):
            words = line.split()
            if len(words) == 3:
                avoided_joins.append((words[0], int(words[1]), int(words[2])))
    read_vias(arguments.lef)
    tracks = {}
    half = arguments.half

    kept = {}
    current = None
    for line in open(arguments.kept):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            current = words[1]
            kept[current] = {"removed": [], "added": [], "kept": []}
        elif words[0] == "kept" and current and len(words) == 5:
            kept[current]["kept"].append(tuple(map(int, words[1:])))
        elif words[0] == "removed" and current and len(words) == 5:
            kept[current]["removed"].append(tuple(map(int, words[1:])))
        elif words[0] == "added" and current and len(words) == 7:
            kept[current]["added"].append(tuple(map(int, words[1:5])))
        else:
            fail(f"cannot read '{line.strip()}' in {arguments.kept}")

    lines = open(arguments.def_file).readlines()
    for line in lines:
        found = re.match(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", line)
        if found:
            tracks[(found.group(4), found.group(1))] = (int(found.group(2)), int(found.group(3)))

    def on_track(layer, axis, value):
        if (layer, axis) not in tracks:
            fail(f"the DEF has no {axis} tracks on {layer}")
        start, step = tracks[(layer, axis)]
        return (value - start) % step == 0

    def snapped(layer, axis, value, low, high):
        start, step = tracks[(layer, axis)]
        nearest = start + round((value - start) / step) * step
        while nearest > high:
            nearest -= step
        while nearest < low:
            nearest += step
        return nearest if low <= nearest <= high else None

    def join_box(layer, x, y):
        # The box reaches the nearest crossing of the layer's tracks, where the router can take it;
        # one that leaves the kept wiring for that becomes a patch of the net.
        box = [x - half, y - half, x + half, y + half]
        for axis, value in (("X", x), ("Y", y)):
            start, step = tracks[(layer, axis)]
            nearest = start + round((value - start) / step) * step
            low, high = (0, 2) if axis == "X" else (1, 3)
            box[low] = min(box[low], nearest - half)
            box[high] = max(box[high], nearest + half)
        return tuple(box), ("inside" if (box[0], box[1]) == (x - half, y - half) and (box[2], box[3]) == (x + half, y + half) else "patch")
    start = next((i for i, l in enumerate(lines) if l.startswith("NETS ")), None)
    end = next((i for i, l in enumerate(lines) if l.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{arguments.def_file} has no NETS section")
    out = lines[:start + 1]
    joins = []
    rerouted = []
    released = []
    kept_out = []
    entry = []
    found = set()
    statistics = {"statements": 0, "cut": 0, "bare": 0, "trimmed": 0}
    for line in lines[start + 1:end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = entry[0].split()[1]
        if name not in kept:
            out += entry
            entry = []
            continue
        found.add(name)
        head, statements = split_entry(entry)
        if not statements:
            fail(f"the kept net {name} has no wiring")
        pins = kept[name]
        statistics["statements"] += len(statements)

        # CUT
        # The wiring is a graph of points joined by segments and vias. From each lost pin, wiring
        # that serves nothing else is taken away up to a junction, a kept pin or a via onto
        # Metal5; where it stops, the new wiring joins.
        # A net that only lost pins has nothing to join, so its cut keeps the Metal4 run above the
        # last via onto Metal4 rather than leave that via alone.
        failures = sum(1 for net, _, _ in avoided_joins if net == name)
        # A join below the via onto Metal4 that two rounds could not close moves up to Metal4,
        # below the via onto Metal5, where the new wiring has a layer more to reach it.
        mode = ("metal3" if failures < METAL4_AFTER else "metal4") if pins["added"] else "via3"
        if failures >= GIVE_UP:
            # Kept wiring that four rounds could not join cleanly is given up: the net is routed
            # again in full, and its wiring on Metal5 goes with it (listed for the frozen check).
            if any(s.layer in ("Metal5", "TopMetal1") or s.kind == "via" and s.name in ("Via4", "TopVia1") for s in statements):
                released.append(name)
            rerouted.append(name)
            out.append(head.rstrip() + " ;\n")
            entry = []
            continue
        cut, ends, ends_at_via = prune(statements, pins, name, mode)
        if mode == "metal4" and len([end for end in ends if end[1] in ends_at_via]) != 1:
            # A cut up to Metal4 that would leave no via or several without wiring below keeps
            # to Metal3.
            mode = "metal3"
            cut, ends, ends_at_via = prune(statements, pins, name, mode)
        statistics["cut"] += len(cut)
        remaining = [s for i, s in enumerate(statements) if i not in cut]

        # JOIN
        # A cut net's new wiring joins where the cut stopped; a net that only gained pins joins at a
        # track crossing on its wiring nearest to them.
        # A cut that leaves more than one via without wiring below, or that runs up to a pin the net
        # keeps without a place to join, gives the net up: its wiring is routed again in full.
        via_ends = [end for end in ends if end[1] in ends_at_via]
        open_ends = [end for end in ends if not any(end[0] == "Metal1" and b[0] <= end[1][0] <= b[2] and
                                                    b[1] <= end[1][1] <= b[3] for b in pins["kept"])]
        if not remaining or len(via_ends) > 1 and mode != "via3" or (cut and pins["added"] and not open_ends) or \
                (via_ends and not pins["added"] and mode != "via3"):
            if any(s.layer in ("Metal5", "TopMetal1") or s.kind == "via" and s.name in ("Via4", "TopVia1") for s in statements):
                fail(f"{name} would be routed again in full, and its wiring reaches Metal5")
            rerouted.append(name)
            out.append(head.rstrip() + " ;\n")
            entry = []
            continue
        kept_out.append(name)
        if cut and pins["added"] and mode != "via3":
            layer, point = (via_ends or open_ends)[0]
            joins.append((name, layer, *join_box(layer, *point), point))
            statistics["bare"] += 1
        elif pins["added"]:
            cx = sum((b[0] + b[2]) / 2 for b in pins["added"]) / len(pins["added"])
            cy = sum((b[1] + b[3]) / 2 for b in pins["added"]) / len(pins["added"])
            best = None
            for s in remaining:
                if s.kind != "segment" or s.layer not in ATTACH_LAYERS:
                    continue
                x1, y1, x2, y2 = s.centre
                vertical = ATTACH_LAYERS[s.layer] == "vertical"
                if (x1 != x2) if vertical else (y1 != y2):
                    continue
                low, high = (y1, y2) if vertical else (x1, x2)
                if high - low >= 2 * JOIN_MARGIN:
                    low, high = low + JOIN_MARGIN, high - JOIN_MARGIN
                # Places near a join that a round could not close are left out of the segment.
                target = cy if vertical else cx
                for net, ax, ay in avoided_joins:
                    if net == name and abs((ax if vertical else ay) - (x1 if vertical else y1)) < JOIN_AVOID:
                        near = ay if vertical else ax
                        if abs(target - near) < JOIN_AVOID:
                            target = near + JOIN_AVOID if target >= near else near - JOIN_AVOID
                along = snapped(s.layer, "Y" if vertical else "X", target, low, high)
                if along is None:
                    along = (low + high) // 2
                x = x1 if vertical else along
                y = along if vertical else y1
                if any(net == name and abs(x - ax) + abs(y - ay) < JOIN_AVOID for net, ax, ay in avoided_joins):
                    continue
                box, kind = join_box(s.layer, x, y)
                distance = abs(x - cx) + abs(y - cy) + (0 if kind == "inside" else 10 ** 9)
                if best is None or distance < best[0]:
                    best = (distance, s.layer, box, kind, (x, y))
            if best is None and cut and via_ends:
                layer, point = via_ends[0]
                best = (0, layer, *join_box(layer, *point), point)
            if best is None:
                fail(f"{name} has no segment on Metal2 to Metal4 to join")
            joins.append((name, best[1], best[2], best[3], best[4]))
        elif not cut:
            fail(f"the kept net {name} neither lost nor gained a pin")

        if not cut:
            out += entry
            entry = []
            continue
        text = re.sub(r"^NEW ", "+ ROUTED ", remaining[0].text.strip())
        body = [text.rstrip("\n")] + [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", s.text).rstrip("\n") for s in remaining[1:]]
        if isinstance(head, list):
            head = "".join(head)
        out.append(head + "\n".join(body).rstrip().rstrip(";").rstrip() + " ;\n")
        entry = []
    out += lines[end:]
    if found != set(kept):
        fail(f"kept nets missing from the DEF: {sorted(set(kept) - found)[:5]}")
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    with open(arguments.kept_out, "w") as handle:
        current = None
        for line in open(arguments.kept):
            words = line.split()
            if words and words[0] == "net":
                current = words[1]
            if current in kept_out:
                handle.write(line)
    with open(arguments.released, "w") as handle:
        handle.writelines(f"{name}\n" for name in released)
    with open(arguments.pins, "w") as handle:
        for name, layer, box, kind, anchor in joins:
            handle.write(f"{name} {layer} {' '.join(map(str, box))} {kind} {anchor[0]} {anchor[1]}\n")
    print(f"cut_wires: {len(kept_out)} nets keep their wiring and {len(rerouted)} are routed again, {statistics['cut']} of {statistics['statements']} "
          f"shapes cut at lost pins, {len(joins)} joins, {statistics['bare']} of them at a cut end, {len(released)} nets give up Metal5")


if __name__ == "__main__":
    main()
