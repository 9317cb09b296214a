#!/usr/bin/env python3

import argparse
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


def main():
    parser = argparse.ArgumentParser(description="Takes the changed nets' wiring from a routing session into the edited DEF")
    parser.add_argument("edited", help="the DEF with the held wiring")
    parser.add_argument("routed", help="the DEF of the session that routed the changed nets")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = open(arguments.edited).readlines()
    routed_lines = open(arguments.routed).readlines()
    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    start, end, order, held = nets_section(edited, arguments.edited)
    _, _, other_order, fresh = nets_section(routed_lines, arguments.routed)
    if set(order) != set(other_order):
        fail("the two DEFs hold different nets")
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"):
        first = [line for line in edited if line.startswith(section + " ")]
        second = [line for line in routed_lines if line.startswith(section + " ")]
        if first != second:
            fail(f"the {section} sections differ: {first} against {second}")

    missing = sorted(changed - set(order))
    if missing:
        fail(f"changed nets missing from the DEF: {missing[:5]}")
    for name in changed:
        if routed(held[name]):
            fail(f"the changed net {name} still has wiring in {arguments.edited}")
        if not routed(fresh[name]):
            fail(f"the changed net {name} has no wiring in {arguments.routed}")
        if connections(fresh[name]) != connections(held[name]):
            fail(f"the changed net {name} has other pins in the two DEFs")

    with open(arguments.out, "w") as handle:
        handle.writelines(edited[:start + 1])
        for name in order:
            handle.writelines(fresh[name] if name in changed else held[name])
        handle.writelines(edited[end:])
    print(f"splice_nets: {len(changed)} nets take new wiring, {len(order) - len(changed)} keep theirs")


if __name__ == "__main__":
    main()
