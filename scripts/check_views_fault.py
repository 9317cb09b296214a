#!/usr/bin/env python3
import argparse
import re
import sys


def scale_quoted(line, factor):
    def scale_numbers(match):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) * factor:.5f}", match.group())
    return re.sub(r'"[^"]*"', scale_numbers, line)


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with the delay tables of one pin scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, default=1.05)
    arguments = parser.parse_args()

    # The pin's group is followed by depth, and inside it only the values of delay tables change.
    lines, pin_depth, table_depth, depth, changed = [], None, None, 0, 0
    with open(arguments.source) as handle:
        for line in handle:
            if pin_depth is None and re.match(rf'\s*pin\("{re.escape(arguments.pin)}"\)\s*{{', line):
                pin_depth = depth
            elif pin_depth is not None and table_depth is None and re.match(r"\s*cell_(rise|fall)\(", line):
                table_depth = depth
            if table_depth is not None and ("values" in line or line.lstrip().startswith('"')):
                new = scale_quoted(line, arguments.factor)
                changed += new != line
                line = new
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            lines.append(line)

    if not changed:
        print(f"views-check-fault: no delay table of pin {arguments.pin} in {arguments.source}")
        return 2
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"views-check-fault: {changed} table lines of pin {arguments.pin} scaled by {arguments.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
