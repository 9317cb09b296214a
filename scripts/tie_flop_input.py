#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="instance name without the escape")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.compile(r"\s\\" + re.escape(args.instance) + r" \s*\(")
    found = [match.end() for match in head.finditer(text)]
    if len(found) != 1:
        sys.exit(f"tie_flop_input: {args.instance} found {len(found)} times in {args.netlist}")

    # The connection list ends at the first ');' after the instance name.
    start = found[0]
    end = text.index(");", start)
    pin = re.compile(r"\." + re.escape(args.pin) + r"\s*\([^()]*\)")
    connections, count = pin.subn(f".{args.pin}({args.value})", text[start:end])
    if count != 1:
        sys.exit(f"tie_flop_input: pin {args.pin} of {args.instance} found {count} times")
    open(args.out, "w").write(text[:start] + connections + text[end:])
    print(f"tie_flop_input: {args.instance}.{args.pin} tied to {args.value} in {args.out}")


if __name__ == "__main__":
    main()
