#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["cfg_clk"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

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
            inverted ^= pin == "Q_N"
            if "SCD" not in connections:
                raise ValueError(f"chain {index}: {source} has no scan data input")
            net = connections["SCD"]
        else:
            raise ValueError(f"chain {index}: {net} is driven by {master} {source}, not by the chain")
    flops.reverse()
    return flops, inverted


def cut(text, cells, drivers, chain, position, path):
    flops, _ = walk_chain(cells, drivers, chain)
    flop = flops[position]
    escaped = "\\" + flop + " "
    name = escaped if escaped in text else flop
    head = text.index(f" {name} (") if f" {name} (" in text else text.index(f" {name}(")
    end = text.index(";", head)
    statement = re.sub(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", ".SCD(1'b0)", text[head:end], count=1)
    open(path, "w").write(text[:head] + statement + text[end:])
    print(f"chain {chain}: scan data input of {flop} (flop {position} of {len(flops)}) tied low in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="write a copy with one link of CHAIN cut")
    parser.add_argument("--out", help="path of the cut copy")
    args = parser.parse_args()

    text, cells, drivers = read_netlist(args.netlist)
    if args.cut is not None:
        cut(text, cells, drivers, args.cut, 100, args.out)
        return 0

    # CHAINS
    failures = []
    words = []
    on_chain = {}
    for index in range(CHAINS):
        try:
            flops, inverted = walk_chain(cells, drivers, index)
        except ValueError as error:
            failures.append(str(error))
            continue
        clocks = {clock_port(cells, drivers, cells[flop][1]["CLK"]) for flop in flops}
        for flop in flops:
            on_chain[flop] = index
        words += [f"+length{index}={len(flops)}", f"+invert{index}={inverted}"]
        print(f"chain {index}: {len(flops)} flops, clock {' '.join(sorted(clocks))}, "
              f"{'inverting' if inverted else 'not inverting'}, from {flops[0]} to {flops[-1]}")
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

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if args.plusargs:
        open(args.plusargs, "w").write("\n".join(words) + "\n")
    print("PASS scan chain walk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
