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


def pin_directions(path):
    directions, macro, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            directions[(macro, pin)] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    if not directions:
        raise SystemExit(f"spare_map: no pin directions in {path}")
    return directions


def net_connections(path):
    """Every net of the DEF with its (instance, pin) connections, as written before the routing."""
    nets = {}
    pins = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words and words[0] == "-":
            pins = nets.setdefault(words[1], [])
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        elif pins is None:
            continue
        line = line.split("+", 1)[0] if "+" in line else line
        pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
        if "+" in words or ";" in words:
            pins = None
    if not nets:
        raise SystemExit(f"spare_map: no nets in {path}")
    return nets


def used_list(path):
    """Spares that the change took, each with its kind, cluster and purpose."""
    used, problems, count = {}, [], None
    rows = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("spares used:") and line.split()[2].isdigit():
            count = int(line.split()[2])
        elif line.startswith("# spare "):
            rows = True
        elif rows and line.strip():
            words = line.split()
            if len(words) < 7 or not words[2].isdigit():
                problems.append(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if words[0] in used:
                problems.append(f"{words[0]}: listed twice as used")
            used[words[0]] = (words[1], int(words[2]), " ".join(words[6:]))
    if count is None or not rows:
        problems.append(f"{path}: no count or no table of used spares")
    elif count != len(used):
        problems.append(f"{path}: counts {count} used spares, lists {len(used)}")
    return used, problems


# A spare is in use when its output drives a net or an input is off the tie nets. A flop's output
# stays in its scan chain, often through a hold buffer, so a flop counts as used by its D and reset
# pins alone. A tie cell is in use when it reaches a cell that is not a spare.
def used_by_connections(spares, masters_of, nets, directions):
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    tie_nets = {net for net, pins in nets.items()
                if any(masters_of.get(instance, "").startswith(("sg13g2_tielo", "sg13g2_tiehi")) for instance, _ in pins)}
    used, problems = set(), []
    for _, kind, name, master, *_ in spares:
        cell_pins = [(pin, direction) for (cell, pin), direction in directions.items() if cell == master]
        if not cell_pins:
            problems.append(f"{name}: no pins of {master} in the cell LEF")
            continue
        for pin, direction in cell_pins:
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is None:
                    continue
                loads = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
                if kind in ("tielo", "tiehi"):
                    if any(not instance.startswith("spare_") for instance, _ in loads):
                        used.add(name)
                elif kind != "flop" and loads:
                    used.add(name)
            elif direction == "INPUT":
                if kind == "flop" and pin in ("CLK", "SCE", "SCD"):
                    continue
                if net is None:
                    problems.append(f"{name}: input {pin} is not connected")
                elif net not in tie_nets:
                    used.add(name)
    return used, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="the change's list of used spares, marked in the map")
    parser.add_argument("--lef", help="cell LEF, for the pin directions that --used needs")
    args = parser.parse_args()
    if args.used and not args.lef:
        parser.error("--used needs --lef")

    masters = plan_masters(args.plan)
    masters_of = {}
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
        if section != "components" or not line.lstrip().startswith("- "):
            continue
        if args.used:
            words = line.split()
            masters_of[words[1]] = words[2]
        if not line.lstrip().startswith("- spare_"):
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

    # USED SPARES
    # The change's list and the DEF's connections must name the same spares.
    purposes = {}
    if args.used and spares:
        listed, list_problems = used_list(args.used)
        problems += list_problems
        connected, connection_problems = used_by_connections(
            spares, masters_of, net_connections(args.def_file), pin_directions(args.lef))
        problems += connection_problems
        in_map = {spare[2]: spare for spare in spares}
        for name in sorted(set(listed) - set(in_map)):
            problems.append(f"{name}: listed as used, not a spare of the layout")
        for name in sorted(set(listed) & set(in_map) - connected):
            problems.append(f"{name}: listed as used, the DEF leaves it tied and open")
        for name in sorted(connected - set(listed)):
            problems.append(f"{name}: connected in the DEF, not listed as used")
        if set(listed) != connected:
            problems.append(f"{args.used} and {args.def_file} disagree on {len(set(listed) ^ connected)} spares")
        for name, (kind, cluster, purpose) in listed.items():
            if name in in_map and (kind, cluster) != (in_map[name][1], in_map[name][0]):
                problems.append(f"{name}: listed as {kind} of cluster {cluster}")
            purposes[name] = purpose
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    spares.sort()
    with open(args.out, "w") as out:
        out.write("# Spare cells of the routed layout, written by scripts/spare_map.py from the final DEF.\n")
        if args.used:
            out.write("# A used spare gives its purpose in the change, and its pins are on the change's nets.\n")
            out.write("# An unused spare has its inputs tied to the cluster's tie cells and its outputs open; a\n")
            out.write("# flop is clocked by the tree and stitched into a scan chain. Places are the lower left\n")
            out.write("# corner, in um.\n")
            out.write(f"# {'instance':<24} {'kind':<6} {'master':<18} {'cluster':>7} {'x':>9} {'y':>9} orient used\n")
            for cluster, kind, name, master, x, y, orient in spares:
                out.write(f"{name:<26} {kind:<6} {master:<18} {cluster:>7} {x:>9.2f} {y:>9.2f} {orient:<6} "
                          f"{purposes.get(name, '-')}\n")
        else:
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
    if args.used:
        kinds = {}
        for _, kind, name, *_ in spares:
            if name in purposes:
                kinds[kind] = kinds.get(kind, 0) + 1
        print(f"spare map: {len(purposes)} used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
