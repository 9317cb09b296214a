#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import CannotRun, liberty_arcs, operating_point  # noqa: E402

KINDS = ("setup", "hold", "clock_late", "clock_early", "combinational_late", "combinational_early")


def library_name(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                return found.group(1)
    raise CannotRun(f"{path}: no library group")


# Each arc is read at one operating point, the same in both models: the transitions at the pins and
# the load outside, to which a model adds its own output pin capacitance.
def values(path, cell, slew, load):
    arcs, _, _ = liberty_arcs(path, library_name(path), cell)
    if not arcs:
        raise CannotRun(f"{path}: no port arcs")
    result = {}
    for key, (merge, tables, capacitance) in arcs.items():
        point = operating_point(key[2], slew, slew, load, capacitance)
        result[key] = merge(table.at(point) for table in tables)
    return result


def group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="List the port arcs that moved between two Liberty models.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps, smallest move listed")
    parser.add_argument("--cell", default="suleja_cas")
    parser.add_argument("--slew", type=float, default=0.0, help="ns at every input and clock pin")
    parser.add_argument("--load", type=float, default=0.02, help="pF outside every output")
    arguments = parser.parse_args()
    try:
        before = values(arguments.before, arguments.cell, arguments.slew, arguments.load)
        after = values(arguments.after, arguments.cell, arguments.slew, arguments.load)
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2

    # ARCS
    common = sorted(set(before) & set(after))
    moves = [(1000 * (after[key] - before[key]), key) for key in common]
    moved = sorted((move for move in moves if abs(move[0]) >= arguments.threshold), key=lambda move: -abs(move[0]))
    print(f"{arguments.before} against {arguments.after}: {len(common)} arcs in both, "
          f"{len(moved)} moved by {arguments.threshold:g} ps or more")
    for key in sorted(set(before) - set(after)):
        print(f"only before: {' '.join(key)}")
    for key in sorted(set(after) - set(before)):
        print(f"only after: {' '.join(key)}")
    for move, key in moved:
        print(f"moved {' '.join(key)}: {before[key]:.5f} ns to {after[key]:.5f} ns, {move:+.2f} ps")

    # PORT GROUPS
    # The largest move of each port group and arc kind, whether or not it passes the threshold.
    largest = {}
    for move, key in moves:
        name = (group(key[0]), key[2])
        count, far, far_key = largest.get(name, (0, 0.0, None))
        if far_key is None or abs(move) > abs(far):
            far, far_key = move, key
        largest[name] = (count + 1, far, far_key)
    print(f"{'group':<16} {'kind':<12} {'arcs':>5} {'largest':>9}  at")
    for (name, kind), (count, far, key) in sorted(largest.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        print(f"{name:<16} {kind:<12} {count:>5} {far:>+8.2f}  {' '.join(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
