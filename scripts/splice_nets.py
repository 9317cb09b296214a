#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    print(f"splice_nets: FAIL {message}")
    sys.exit(1)


def nets_section(lines, path):
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"cannot read '{line.rstrip()}' in the NETS section of {path}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if int(lines[start].split()[1]) != len(order):
        fail(f"{path} announces {lines[start].split()[1]} nets and holds {len(order)}")
    return start, end, order, entries


def routed(entry):
    return any("+ ROUTED" in line or " NEW " in line for line in entry)


def connections(entry):
    return " ".join(entry).split("+ ROUTED")[0].replace(";", " ").split()


MIN_LINK = 600   # DEF units; below it a join's metal can fall under the layer's minimum area
PATCH = 360


def parse_wiring(wiring):
    """The statements of one net's wiring, each with its layer, its resolved points and its via."""
    statements = []
    for text in re.split(r"\n\s*NEW ", " " + wiring.strip()):
        words = text.split()
        if not words:
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", text)
        resolved = []
        for x, y in points:
            if not resolved and "*" in (x, y):
                break
            resolved.append((int(x) if x != "*" else resolved[-1][0], int(y) if y != "*" else resolved[-1][1]))
        via = re.search(r"\) ((?:Via\d|TopVia\d)_\S*)\s*$", text)
        rect = "RECT" in text
        statements.append({"text": text.strip(), "layer": words[0], "points": resolved,
                           "via": via.group(1) if via else None, "rect": rect})
    return statements


VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}


def min_area_patch(layer, start, end, statements):
    """A new wiring that meets a join by a via alone, with a short link, gets the patch that the
    router gives a lone via, along the layer's direction and away from the join, so that the
    layer's minimum area holds."""
    (px, py), (ax, ay) = start, end
    if (px, py) == (ax, ay) or abs(px - ax) + abs(py - ay) >= MIN_LINK:
        return []
    for statement in statements:
        if statement["layer"] == layer and not statement["via"] and not statement["rect"] and \
                len(statement["points"]) == 2 and (px, py) in statement["points"]:
            (x1, y1), (x2, y2) = statement["points"]
            if abs(x1 - x2) + abs(y1 - y2) >= MIN_LINK:
                return []
    if VERTICAL[layer]:
        reach = -PATCH if ay > py else PATCH
        low, high = sorted((45 if reach > 0 else -45, reach))
        return [f"NEW {layer} ( {px} {py} ) RECT ( -100 {low} 100 {high} )"]
    reach = -PATCH if ax > px else PATCH
    low, high = sorted((45 if reach > 0 else -45, reach))
    return [f"NEW {layer} ( {px} {py} ) RECT ( {low} -100 {high} 100 )"]


def across_patch(layer, start, end):
    """A link across the layer's direction, between a via of the new wiring and the join's via,
    gets a patch over both vias' enclosures (0.105 um along the link, 0.145 um across it), so
    that no notch is left between the two. A link of 1.2 um or more leaves none."""
    (x1, y1), (x2, y2) = start, end
    if abs(x1 - x2) + abs(y1 - y2) >= 2 * MIN_LINK:
        return []
    if VERTICAL[layer] and y1 == y2 and x1 != x2:
        low, high = sorted((x1, x2))
        return [f"NEW {layer} ( {low} {y1} ) RECT ( -105 -145 {high - low + 105} 145 )"]
    if not VERTICAL[layer] and x1 == x2 and y1 != y2:
        low, high = sorted((y1, y2))
        return [f"NEW {layer} ( {x1} {low} ) RECT ( -145 -105 145 {high - low + 105} )"]
    return []


def join_links(name, wiring, joins):
    """The new wiring, with each join reaching its point on the kept wiring: a segment through that
    point ends there, and a branch that stops short of it gets a segment or two to it, so that the
    two wirings meet at a point of their paths and not by overlap alone."""
    statements = parse_wiring(wiring)
    upper = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5", "TopVia1": "TopMetal1"}
    links = []
    for layer, (x1, y1, x2, y2), (ax, ay) in joins:
        done = False
        for statement in statements:
            if statement["layer"] != layer or statement["via"] or statement["rect"] or len(statement["points"]) != 2:
                continue
            (px, py), (qx, qy) = statement["points"]
            if not (min(px, qx) <= ax <= max(px, qx) and min(py, qy) <= ay <= max(py, qy) and (px == qx == ax or py == qy == ay)):
                continue
            if (ax, ay) in ((px, py), (qx, qy)):
                done = True
                break
            # The part beyond the join is kept only if other wiring of the branch starts there.
            for far, near in (((px, py), (qx, qy)), ((qx, qy), (px, py))):
                used = any(far in other["points"] for other in statements if other is not statement)
                if not used and min(near[0], far[0]) <= ax <= max(near[0], far[0]) and min(near[1], far[1]) <= ay <= max(near[1], far[1]):
                    statement["text"] = f"{layer} ( {near[0]} {near[1]} ) ( {ax} {ay} )"
                    statement["points"] = [near, (ax, ay)]
                    links += min_area_patch(layer, near, (ax, ay), statements)
                    done = True
                    break
            if not done:
                statement["text"] = f"{layer} ( {px} {py} ) ( {ax} {ay} )"
                links.append(f"NEW {layer} ( {ax} {ay} ) ( {qx} {qy} )")
                done = True
            break
        if done:
            continue
        ends = []
        for statement in statements:
            if statement["layer"] == layer and not statement["rect"]:
                ends += statement["points"]
            if statement["via"] and upper.get(statement["via"].split("_")[0]) == layer:
                ends += statement["points"][-1:]
        inside = [p for p in ends if x1 <= p[0] <= x2 and y1 <= p[1] <= y2]
        if not inside:
            fail(f"the new wiring of {name} does not reach its join on {layer}")
        px, py = min(inside, key=lambda p: (abs(p[0] - ax) + abs(p[1] - ay), p))
        if px != ax:
            links.append(f"NEW {layer} ( {px} {py} ) ( {ax} * )")
            links += across_patch(layer, (px, py), (ax, py))
        if py != ay:
            links.append(f"NEW {layer} ( {ax} {py} ) ( * {ay} )")
            links += across_patch(layer, (ax, py), (ax, ay))
        links += min_area_patch(layer, (px, py), (ax, ay), statements)
    text = "\n      NEW ".join(statement["text"] for statement in statements)
    return " " + text, links


def main():
    parser = argparse.ArgumentParser(description="Takes the changed nets' wiring from a routing session into the edited DEF")
    parser.add_argument("edited", help="the DEF with the held wiring")
    parser.add_argument("routed", help="the DEF of the session that routed the changed nets")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("--kept", required=True, help="the nets that keep their wiring and gain new wiring")
    parser.add_argument("--joins", required=True, help="where the new wiring of a kept net joins the old")
    parser.add_argument("--branches", required=True, help="the routing session's net for each kept net's new wiring")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    kept = {line.split()[1] for line in open(arguments.kept) if line.startswith("net ")}
    # Each join becomes a patch of the kept net, so that its new wiring meets the kept wiring.
    patches = {}
    joins = {}
    for line in open(arguments.joins):
        name, layer, x1, y1, x2, y2, kind, anchor_x, anchor_y = line.split()
        joins.setdefault(name, []).append((layer, tuple(map(int, (x1, y1, x2, y2))), (int(anchor_x), int(anchor_y))))

    edited = open(arguments.edited).readlines()
    routed_lines = open(arguments.routed).readlines()
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    start, end, order, held = nets_section(edited, arguments.edited)
    _, _, other_order, fresh_all = nets_section(routed_lines, arguments.routed)
    branches = {}
    for line in open(arguments.branches):
        branch, name = line.split()
        branches[name] = branch
    fresh = {name: entry for name, entry in fresh_all.items() if name not in branches.values()}
    if set(order) != set(fresh):
        fail("the two DEFs hold different nets")
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"):
        first = [line for line in edited if line.startswith(section + " ")]
        second = [line for line in routed_lines if line.startswith(section + " ")]
        if first != second:
            fail(f"the {section} sections differ: {first} against {second}")

    missing = sorted(changed - set(order))
    if missing:
        fail(f"changed nets missing from the DEF: {missing[:5]}")
    merged = {}
    loose = 0
    for name in changed:
        pins = connections(held[name]).count("(")
        if name in kept and name not in branches:
            if name in joins:
                fail(f"the kept net {name} has a join but no new wiring")
            merged[name] = held[name]
            continue
        if name in kept:
            branch = branches.get(name)
            if not routed(held[name]) or branch not in fresh_all or not routed(fresh_all[branch]):
                fail(f"the kept net {name} lacks its old or its new wiring")
            if name not in joins:
                fail(f"the kept net {name} has no join")
            wiring = "".join(fresh_all[branch]).split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
            wiring, links = join_links(name, wiring, joins[name])
            extra = "".join(f"\n      {link}" for link in links)
            merged[name] = ["".join(held[name]).rstrip().rstrip(";").rstrip() + "\n      NEW" + wiring + extra + " ;\n"]
            continue
        if routed(held[name]):
            fail(f"the changed net {name} still has wiring in {arguments.edited}")
        if connections(fresh[name]) != connections(held[name]):
            fail(f"the changed net {name} has other pins in the two DEFs")
        if not routed(fresh[name]):
            if pins > 1:
                fail(f"the changed net {name} has no wiring in {arguments.routed}")
            loose += 1
        merged[name] = fresh[name]

    with open(arguments.out, "w") as handle:
        handle.writelines(edited[:start + 1])
        for name in order:
            handle.writelines(merged[name] if name in changed else held[name])
        handle.writelines(edited[end:])
    print(f"splice_nets: {len(changed) - len(kept) - loose} nets take new wiring, {len(kept)} add to theirs, "
          f"{loose} lost their loads, {len(order) - len(changed)} keep theirs")


if __name__ == "__main__":
    main()
