#!/usr/bin/env python3

import argparse
import os
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["cfg_clk"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SHIFT_PERIOD = 40.0                    # ns, 25 MHz on both clocks
TEST_MODE = "test_mode"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            drivers[plain(assign.group(1))] = ("assign", plain(assign.group(2)), None)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", name, pin)
    return text, cells, drivers


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def clock_port(cells, drivers, net):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    for _ in range(100):
        kind, source, pin = drivers.get(net, ("port", net, None))
        if kind == "port":
            return net
        if kind == "assign":
            net = source
            continue
        master, connections = cells[source]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = connections["A"]
        elif "lgcp" in master:
            net = connections["CLK"]
        else:
            return f"{master} {source}"
    return "unresolved"


def walk_chain(cells, drivers, index):
    """Flops of chain index from scan input to scan output, and the inversion along it."""
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    flops = []
    outputs = []
    inverted = 0
    seen = set()
    while net != start:
        if re.match(r"\d*'b", net):
            raise ValueError(f"chain {index}: tied to {net} before {flops[-1] if flops else 'the scan output'}")
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver")
        kind, source, pin = drivers[net]
        if kind == "assign":
            net = source
            continue
        master, connections = cells[source]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = connections["A"]
        elif master.startswith("sg13g2_inv"):
            inverted ^= 1
            net = connections["A"]
        elif is_scan_flop(master) and pin in ("Q", "Q_N"):
            if source in seen:
                raise ValueError(f"chain {index}: loop at {source}")
            seen.add(source)
            flops.append(source)
            outputs.append(pin)
            inverted ^= pin == "Q_N"
            if "SCD" not in connections:
                raise ValueError(f"chain {index}: {source} has no scan data input")
            net = connections["SCD"]
        else:
            raise ValueError(f"chain {index}: {net} is driven by {master} {source}, not by the chain")
    flops.reverse()
    outputs.reverse()
    return flops, inverted, outputs


def cut(text, cells, drivers, chain, position, path):
    flops, _, _ = walk_chain(cells, drivers, chain)
    flop = flops[position]
    escaped = "\\" + flop + " "
    name = escaped if escaped in text else flop
    head = text.index(f" {name} (") if f" {name} (" in text else text.index(f" {name}(")
    end = text.index(";", head)
    statement = re.sub(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", ".SCD(1'b0)", text[head:end], count=1)
    open(path, "w").write(text[:head] + statement + text[end:])
    print(f"chain {chain}: scan data input of {flop} (flop {position} of {len(flops)}) tied low in {path}")


def shift_source(cells, drivers, net):
    """Pin or constant behind a net with test_mode high: kind, pin or value, inversion, and whether
    a mux on test_mode was passed."""
    inverted = 0
    bypass = False
    for _ in range(100):
        kind, source, pin = drivers.get(net, ("port", net, None))
        if kind == "port":
            if re.match(r"\d*'b[01]$", net):
                return "constant", int(net[-1]) ^ inverted, 0, bypass
            return "port", net, inverted, bypass
        if kind == "assign":
            net = source
            continue
        master, connections = cells[source]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = connections["A"]
        elif master.startswith("sg13g2_inv"):
            inverted ^= 1
            net = connections["A"]
        elif master.startswith("sg13g2_tie"):
            return "constant", int(pin == "L_HI") ^ inverted, 0, bypass
        elif master.startswith("sg13g2_mux2"):
            select = shift_source(cells, drivers, connections["S"])
            if select[:2] != ("port", TEST_MODE):
                return "logic", f"{master} {source}", inverted, bypass
            net = connections["A0" if select[2] else "A1"]
            bypass = True
        else:
            return "logic", f"{master} {source}", inverted, bypass
    return "logic", "unresolved", inverted, bypass


# SHIFT SETTINGS
# The level that each control pin must hold while the chains shift, read from the scan enable and
# reset pins of every flop on a chain. A reset that no pin releases fails.
def shift_settings(cells, drivers, flops):
    levels = {}
    failures = []
    bypassed = 0

    def need(port, level, flop):
        held, count = levels.get(port, (level, 0))
        if held != level:
            failures.append(f"{port} must be {held} for some flops and {level} for {flop}")
        levels[port] = (held, count + 1)

    for flop in flops:
        connections = cells[flop][1]
        kind, source, inverted, _ = shift_source(cells, drivers, connections["SCE"])
        if kind != "port":
            failures.append(f"scan enable of {flop} comes from {source}, not from a pin")
        else:
            need(source, 1 ^ inverted, flop)
        for pin in ("RESET_B", "SET_B"):
            if pin not in connections:
                continue
            kind, source, inverted, bypass = shift_source(cells, drivers, connections[pin])
            bypassed += bypass
            if kind == "constant" and source == 0:
                failures.append(f"{pin} of {flop} is held low")
            elif kind == "logic":
                failures.append(f"{pin} of {flop} comes from {source} in shift mode")
            elif kind == "port":
                need(source, 1 ^ inverted, flop)
    settings = [(port, level, count) for port, (level, count) in levels.items()]
    settings.append((TEST_MODE, 1, bypassed))
    order = ["scan_en", TEST_MODE, "core_rst_n", "cfg_rst_n"]
    settings.sort(key=lambda entry: (order.index(entry[0]) if entry[0] in order else len(order), entry[0]))
    return settings, failures


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def write_description(path, design, netlist, chains, settings):
    rows = [("chain", "scan_in", "scan_out", "clock", "edge", "length", "inverting", "first_flop", "last_flop")]
    for index, flops, inverted, _, clock in chains:
        rows.append((str(index), f"scan_in[{index}]", f"scan_out[{index}]", clock, "rise", str(len(flops)),
                     "yes" if inverted else "no", flops[0], flops[-1]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = [f"design {design}", f"netlist {netlist}", f"shift_period {SHIFT_PERIOD} ns", "",
             f"{'pin':12} level  flops"]
    lines += [f"{port:12} {level:<6} {count}" for port, level, count in settings]
    lines.append("")
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)) + "  " + row[-1] for row in rows]
    open(path, "w").write("\n".join(lines) + "\n")


def write_def(path, design, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for index, flops, _, outputs, clock in chains:
        lines += [f"    - chain{index}", f"      + PARTITION {clock}", f"      + START PIN scan_in[{index}]",
                  "      + ORDERED"]
        lines += [f"        {def_name(flop)} ( IN SCD ) ( OUT {pin} )" for flop, pin in zip(flops, outputs)]
        lines.append(f"      + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with one link of CHAIN cut")
    parser.add_argument("--out", help="path of the cut copy")
    parser.add_argument("--describe", help="table of the chains and the shift settings for test")
    parser.add_argument("--def", dest="def_path", help="DEF SCANCHAINS section of the chains")
    args = parser.parse_args()

    text, cells, drivers = read_netlist(args.netlist)
    if args.cut is not None:
        cut(text, cells, drivers, args.cut, 100, args.out)
        return 0

    # CHAINS
    failures = []
    words = []
    on_chain = {}
    walked = []
    for index in range(CHAINS):
        try:
            flops, inverted, outputs = walk_chain(cells, drivers, index)
        except ValueError as error:
            failures.append(str(error))
            continue
        clocks = {clock_port(cells, drivers, cells[flop][1]["CLK"]) for flop in flops}
        for flop in flops:
            on_chain[flop] = index
        words += [f"+length{index}={len(flops)}", f"+invert{index}={inverted}"]
        print(f"chain {index}: {len(flops)} flops, clock {' '.join(sorted(clocks))}, "
              f"{'inverting' if inverted else 'not inverting'}, from {flops[0]} to {flops[-1]}")
        walked.append((index, flops, inverted, outputs, CHAIN_CLOCKS[index]))
        if clocks != {CHAIN_CLOCKS[index]}:
            failures.append(f"chain {index}: clocked by {sorted(clocks)}, expected {CHAIN_CLOCKS[index]}")

    # FLOPS LEFT OFF
    scan_flops = [name for name, (master, _) in cells.items() if is_scan_flop(master)]
    plain_flops = [name for name, (master, _) in cells.items() if re.match(r"sg13g2_(df|dlh|dll)", master)]
    missing = [name for name in scan_flops if name not in on_chain]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}, without scan: {len(plain_flops)}")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} registers without scan, first {plain_flops[0]}")

    # SHIFT SETTINGS
    if args.describe or args.def_path:
        settings, setting_failures = shift_settings(cells, drivers, list(on_chain))
        failures += setting_failures
        print("shift: " + ", ".join(f"{port} {level} ({count} flops)" for port, level, count in settings))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if args.plusargs:
        open(args.plusargs, "w").write("\n".join(words) + "\n")
    design = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    if args.describe:
        write_description(args.describe, design, os.path.basename(args.netlist), walked, settings)
        print(f"chains described in {args.describe}")
    if args.def_path:
        write_def(args.def_path, design, walked)
        print(f"DEF scan chains in {args.def_path}")
    print("PASS scan chain walk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
