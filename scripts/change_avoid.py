#!/usr/bin/env python3

import argparse
import re
import sys

VIOLATION = re.compile(r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def fail(message):
    print(f"change_avoid: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Spares to leave out after a routing round of the change")
    parser.add_argument("drc", help="the router's violation report")
    parser.add_argument("edits", help="the edit list of the round")
    parser.add_argument("used", help="the spares of the round, with their places")
    parser.add_argument("avoid", help="the list to extend")
    arguments = parser.parse_args()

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
        if not candidates:
            fail(f"the violation at ({x}, {y}) on {layer} ({sources}) touches no spare of the change")
        nearest = min(candidates, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        avoided.add(nearest)
        print(f"{nearest} left out for the violation at ({x:.2f}, {y:.2f}) on {layer}, {sources}")
    with open(arguments.avoid, "a") as handle:
        for name in sorted(avoided):
            handle.write(f"{name}\n")
    print(f"change_avoid: {len(avoided)} spares left out after {count} violations")


if __name__ == "__main__":
    main()
