#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MEMORY = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
WIRE = re.compile(r"^\s*wire\s+\\(\S+)\s*;", re.M)
TOP_INPUT = re.compile(r"\.(\w+)\((\w+(?:\.\w+)*)\)")


def ports(text):
    found = {}
    for direction, high, low, name in PORT.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found[name] = (direction, width)
    return found


def memories(text):
    found = {}
    for match in MEMORY.finditer(text):
        end = text.index(");", match.end())
        found[match.group(2).lstrip("\\")] = (match.group(1), set(CONNECTION.findall(text[match.end():end])))
    return found


def models(paths):
    found = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            end = text.index("endmodule", match.end())
            found[match.group(1)] = ports(text[match.end():end])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("change")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="the co-simulation top")
    parser.add_argument("--release-scope", default="suleja_cas_tb.dut")
    parser.add_argument("--change-scope", default="change")
    parser.add_argument("--watch", required=True, help="pattern of the internal nets that may differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release_text = open(args.release).read()
    change_text = open(args.change).read()
    release_ports = ports(release_text)
    release_memories = memories(release_text)
    cells = models(args.models)

    # SAME BOUNDARY IN BOTH
    if not release_ports:
        sys.exit(f"cosim_pins: no port found in {args.release}")
    if ports(change_text) != release_ports:
        sys.exit("cosim_pins: the two netlists have different ports")
    if not release_memories:
        sys.exit(f"cosim_pins: no memory instance found in {args.release}")
    if memories(change_text) != release_memories:
        sys.exit("cosim_pins: the two netlists have different memory instances or connections")

    # EVERY INPUT DRIVEN FROM THE BENCH
    top_text = open(args.top).read()
    driven = {pin for pin, source in TOP_INPUT.findall(top_text) if source == f"{args.release_scope}.{pin}"}
    inputs = {name for name, (direction, _) in release_ports.items() if direction == "input"}
    if driven != inputs:
        sys.exit(f"cosim_pins: inputs not driven from the bench: {sorted(inputs - driven)}, "
                 f"driven but no input: {sorted(driven - inputs)}")

    # OUTPUT PORTS AND MEMORY INPUT PINS
    pins = []
    for name, (direction, width) in sorted(release_ports.items()):
        if direction != "input":
            pins.append((name, name, width))
    for instance, (model, connected) in sorted(release_memories.items()):
        if model not in cells:
            sys.exit(f"cosim_pins: no model of {model} among the given files")
        for pin, (direction, width) in sorted(cells[model].items()):
            if direction == "input" and pin in connected:
                pins.append((f"{instance}/{pin}", f"\\{instance} .{pin}", width))
    if max(width for _, _, width in pins) > 64:
        sys.exit("cosim_pins: a pin is wider than the comparison's 64 bits")

    # INTERNAL NETS THAT MAY DIFFER
    pattern = re.compile(args.watch)
    watched = sorted(name for name in WIRE.findall(release_text) if pattern.fullmatch(name))
    if not watched:
        sys.exit(f"cosim_pins: no net matches {args.watch}")
    if watched != sorted(name for name in WIRE.findall(change_text) if pattern.fullmatch(name)):
        sys.exit(f"cosim_pins: the nets that match {args.watch} differ between the netlists")

    lines = [f"// Written by scripts/cosim_pins.py from {args.release}.",
             f"localparam int COMPARED_PINS = {len(pins)};",
             f"localparam int COMPARED_BITS = {sum(width for _, _, width in pins)};",
             f"localparam int COMPARED_OUTPUTS = {sum(1 for label, _, _ in pins if '/' not in label)};",
             f"localparam int COMPARED_MEMORIES = {len(release_memories)};",
             "",
             "function automatic void compare_all(string clock);"]
    for label, path, width in pins:
        lines.append(f"  compare_pin(\"{label}\", {width}, clock, $sampled({args.release_scope}.{path}), "
                     f"$sampled({args.change_scope}.{path}));")
    lines.append("endfunction")
    lines += ["", f"localparam int WATCHED_BITS = {len(watched)};", "",
              "function automatic bit watched_differ();",
              "  return {" + ", ".join(f"$sampled({args.release_scope}.\\{name} )" for name in watched) + "}",
              "    !== {" + ", ".join(f"$sampled({args.change_scope}.\\{name} )" for name in watched) + "};",
              "endfunction"]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"cosim_pins: {len(pins)} pins, {sum(width for _, _, width in pins)} bits, "
          f"{len(release_memories)} memories, {len(watched)} watched nets, written to {args.out}")


if __name__ == "__main__":
    main()
