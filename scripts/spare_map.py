#!/usr/bin/env python3
"""Spare map of the routed layout: every spare cell with its kind, master, cluster and place."""
import argparse
import re
import sys


def plan_masters(path):
    text = open(path).read()
    found = re.search(r"set spare_masters \{(.*?)\}", text, re.S)
    if not found:
        raise SystemExit(f"spare_map: no spare_masters in {path}")
    words = found.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = plan_masters(args.plan)
    units = None
    spares = []
    problems = []
    section = None
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        if section != "components" or not line.lstrip().startswith("- spare_"):
            continue
        words = line.split()
        name, master = words[1], words[2]
        found = re.fullmatch(r"spare_c(\d+)_([a-z0-9]+)_(\d+)", name)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found or found.group(2) not in masters:
            problems.append(f"{name}: not a spare name of the plan")
            continue
        if not place or units is None:
            problems.append(f"{name}: not placed")
            continue
        kind = found.group(2)
        if master != masters[kind] and not (kind == "flop" and master.startswith("sg13g2_sdfrbpq_")):
            problems.append(f"{name}: {master}, the plan's {kind} is {masters[kind]}")
        spares.append((int(found.group(1)), kind, name, master,
                       int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))

    if not spares:
        problems.append("no spare cell in the layout")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    spares.sort()
    with open(args.out, "w") as out:
        out.write("# Spare cells of the routed layout, written by scripts/spare_map.py from the final DEF.\n")
        out.write("# Inputs are tied to the cluster's tie cells and outputs are open; a flop is clocked by\n")
        out.write("# the tree and stitched into a scan chain. Places are the lower left corner, in um.\n")
        out.write(f"# {'instance':<24} {'kind':<6} {'master':<18} {'cluster':>7} {'x':>9} {'y':>9} orient\n")
        for cluster, kind, name, master, x, y, orient in spares:
            out.write(f"{name:<26} {kind:<6} {master:<18} {cluster:>7} {x:>9.2f} {y:>9.2f} {orient}\n")

    kinds = {}
    for _, kind, *_ in spares:
        kinds[kind] = kinds.get(kind, 0) + 1
    clusters = len({spare[0] for spare in spares})
    print(f"spare map: {len(spares)} cells in {clusters} clusters: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
