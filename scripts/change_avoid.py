#!/usr/bin/env python3

import argparse
import re
import sys

VIOLATION = re.compile(r"srcs: (.*)\n\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - \( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)")


def fail(message):
    print(f"change_avoid: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Spares to leave out after a routing round of the change")
    parser.add_argument("drc", help="the router's violation report")
    parser.add_argument("edits", help="the edit list of the round")
    parser.add_argument("used", help="the spares of the round, with their places")
    parser.add_argument("avoid", help="the list to extend")
    parser.add_argument("--joins", help="the joins of the round: net, layer, box, kind, point")
    parser.add_argument("--avoid-joins", help="the list of joins to extend")
    parser.add_argument("--antenna", help="the antenna report of the round")
    arguments = parser.parse_args()
    joins = {}
    if arguments.joins:
        for line in open(arguments.joins):
            words = line.split()
            joins.setdefault(words[0].replace("\\", ""), []).append((int(words[7]), int(words[8])))
    moved = []

    places = {}
    for line in open(arguments.used):
        words = line.split()
        if words and words[0].startswith("spare_c"):
            places[words[0]] = (float(words[3]), float(words[4]))
    if not places:
        fail(f"{arguments.used} lists no spare")
    spares_on = {}
    for line in open(arguments.edits):
        words = line.split()
        if len(words) == 4 and words[0] == "connect" and words[1] in places:
            spares_on.setdefault(words[3], set()).add(words[1])

    # Each violation on a changed net gives up the spare of that net nearest to it, so that the
    # next round reaches the net from another place.
    text = open(arguments.drc).read()
    count = text.count("violation type:")
    found = VIOLATION.findall(text)
    if len(found) != count:
        fail(f"read {len(found)} of {count} violations in {arguments.drc}")
    avoided = set()
    for sources, x0, y0, x1, y1, layer in found:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        nets = [item[4:].replace("\\", "") for item in sources.split() if item.startswith("net:")]
        candidates = set()
        for net in nets:
            candidates |= spares_on.get(net, set())
        for item in sources.split():
            if item.startswith("inst:") and item[5:] in places:
                candidates.add(item[5:])
        # A violation beside a join of a kept net moves the join in the next round.
        near = [(net, point) for net in nets for point in joins.get(net, [])
                if abs(point[0] / 1000 - x) + abs(point[1] / 1000 - y) < 2.5]
        if near:
            moved += near[:1]
            print(f"join of {near[0][0]} at ({near[0][1][0] / 1000:.2f}, {near[0][1][1] / 1000:.2f}) moved for the "
                  f"violation at ({x:.2f}, {y:.2f}) on {layer}")
            continue
        # A tie net cut back from the spare inputs it lost: the cluster's used spares nearest the
        # violation give their inputs back.
        for net in nets:
            found_tie = re.match(r"spare_c(\d+)_tie_\d+$", net)
            if found_tie:
                candidates |= {name for name in places if name.startswith(f"spare_c{found_tie.group(1)}_")}
                moved.append((net, (0, 0)))
        if not candidates:
            fail(f"the violation at ({x}, {y}) on {layer} ({sources}) touches no spare of the change")
        nearest = min(candidates, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        avoided.add(nearest)
        print(f"{nearest} left out for the violation at ({x:.2f}, {y:.2f}) on {layer}, {sources}")
    # A kept net that breaks an antenna ratio gathers the new wiring into its gate's island at
    # the join, so the join moves.
    if arguments.antenna:
        net = None
        for line in open(arguments.antenna):
            if line.startswith("Net:"):
                net = line.split()[1].replace("\\", "")
            elif "VIOLATED" in line and net:
                if net in joins:
                    moved += [(net, point) for point in joins[net]]
                    print(f"joins of {net} moved for an antenna ratio")
                elif spares_on.get(net):
                    avoided |= spares_on[net]
                    print(f"{', '.join(sorted(spares_on[net]))} left out for an antenna ratio of {net}")
                else:
                    fail(f"{net} breaks an antenna ratio and has neither a join nor a spare to move")
                net = None
    if moved and arguments.avoid_joins:
        with open(arguments.avoid_joins, "a") as handle:
            for net, (x, y) in moved:
                escaped = re.sub(r"([\[\]])", r"\\\1", net)
                handle.write(f"{escaped} {x} {y}\n")
    with open(arguments.avoid, "a") as handle:
        for name in sorted(avoided):
            handle.write(f"{name}\n")
    print(f"change_avoid: {len(avoided)} spares left out and {len(moved)} joins moved after {count} violations")


if __name__ == "__main__":
    main()
