#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_FANOUT = 8
OPERAND_BITS = 24
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
RUNNERS = {"forward": "u_engine.u_runner", "backward": "u_smoother.u_runner"}

FLOP = re.compile(r"^u_engine\.g_multiplier\[(\d+)\]\.g_present\.u_multiplier\.b\[(\d+)\]\$")
LANE = re.compile(r"^u_engine\.g_multiplier\[(\d+)\]\.g_present\.")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")
ENTRY = re.compile(r"(\w+): \d+'([dh])([0-9a-fA-F]+)")
OPERATION = re.compile(r"^[TP]\.\w+/(\d+)$")


def fail(message):
    print(f"operand_change: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST

def read_netlist(text):
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        master, name = match.group(1), plain(match.group(2))
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail("the netlist holds no cell instance")
    return cells, drivers, loads


# DEF

def read_def(text):
    units = None
    placements = {}
    inside = False
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            placements[name] = (words[2], found and (int(found.group(2)), int(found.group(3)), found.group(4)))
    if units is None or not placements:
        fail("the DEF has no units or no components")
    return units, placements


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# SCHEDULE

def read_operations(path, program, lanes):
    title = f"{program.capitalize()} pass, MUL_COUNT {lanes}"
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(title + " (interval ")]
    if len(starts) != 1:
        fail(f"the schedule notes have {len(starts)} sections '{title}', not one")
    interval = int(re.search(r"interval (\d+)", lines[starts[0]]).group(1))
    operations = {}
    for line in lines[starts[0]:]:
        words = line.split()
        if words and re.fullmatch(r"mul\d", words[0]):
            lane = int(words[0][3:])
            operations[lane] = {}
            for cycle, cell in enumerate(words[1:]):
                found = OPERATION.match(cell)
                if found:
                    operations[lane][cycle] = int(found.group(1))
                elif cell != "..":
                    fail(f"cannot read '{cell}' in '{title}'")
        elif operations and not words:
            break
    if sorted(operations) != list(range(lanes)):
        fail(f"'{title}' gives multiplier rows {sorted(operations)}, not 0 to {lanes - 1}")
    return interval, operations


def read_selects(path, program, lanes):
    text = open(path).read()
    start = text.find("localparam select_t SELECTS")
    if start < 0:
        fail(f"{path} has no select table")
    tables = []
    for line in text[start:text.index("};", start)].splitlines():
        if line == "    '{":
            tables.append([])
        elif tables and line.strip().startswith("'{") and ":" in line:
            tables[-1].append({key: int(value, 16 if base == "h" else 10)
                               for key, base, value in ENTRY.findall(line)})
    if len(tables) != 6:
        fail(f"{path} gives {len(tables)} select tables, not 6")
    table = tables[3 * (0 if program == "forward" else 1) + lanes - 2]
    return {lane: {entry["cycle"] for entry in table if entry["port"] == 3 * lane + 1}
            for lane in range(lanes)}


# LOAD CONDITION

def pass_term(operations, selects):
    # The largest stage group needs no decode, since every stage_valid is zero while the runner is idle.
    groups = collections.defaultdict(list)
    for cycle in sorted(selects):
        if cycle not in operations:
            fail(f"an operand B select in cycle {cycle} has no operation in the schedule notes")
        groups[operations[cycle]].append(cycle)
    return sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))


def term_cost(groups):
    cost = collections.Counter()
    for stage, cycles in groups[1:]:
        cost["sg13g2_or2_1"] += len(cycles) - 1
        cost["sg13g2_mux2_1"] += 1
    return cost


def term_text(runner, groups):
    if not groups:
        return "0"
    text = f"{runner}.stage_valid[{groups[0][0]}]"
    for stage, cycles in groups[1:]:
        select = " | ".join(f"{runner}.cycle[{cycle}]" for cycle in cycles)
        text = f"({select}) ? {runner}.stage_valid[{stage}] : {text}"
    return text


def term_taps(runner, groups):
    taps = [f"{runner}.stage_valid[{stage}]" for stage, _ in groups]
    for _, cycles in groups[1:]:
        taps += [f"{runner}.cycle[{cycle}]" for cycle in cycles]
    return taps


# FAULTS

def apply_fault(fault, netlist_text, def_text):
    if fault == "rename-lane":
        old = "g_multiplier[1].g_present.u_multiplier.b["
        return netlist_text.replace(old, "g_multiplier[1].g_present.u_multiplier.operand_b["), def_text
    if fault == "drop-flop":
        old = "\\u_engine.g_multiplier[2].g_present.u_multiplier.b[7]$"
        return netlist_text.replace(old, "\\u_engine.g_multiplier[2].g_present.u_multiplier.b_spare[7]$"), def_text
    if fault == "unplace":
        pattern = re.compile(r"(u_engine\.g_multiplier\\\[0\\\]\.g_present\.u_multiplier\.b\\\[5\\\]\S* \S+) "
                             r"\+ PLACED \( -?\d+ -?\d+ \) \S+")
        return netlist_text, pattern.sub(r"\1 + UNPLACED", def_text, count=1)
    return netlist_text, def_text


def main():
    parser = argparse.ArgumentParser(description="Nets, cells and spare gates of the operand B load change")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--schedule", default=os.path.join(REPOSITORY, "doc", "schedule.rst"))
    parser.add_argument("--package", default=os.path.join(REPOSITORY, "rtl", "cas_schedule_pkg.sv"))
    parser.add_argument("--lef", action="append")
    parser.add_argument("--form", choices=("zero", "hold"), default="zero")
    parser.add_argument("--bits", action="store_true")
    parser.add_argument("--fault", choices=("rename-lane", "drop-flop", "unplace"))
    arguments = parser.parse_args()

    # INPUTS
    for path in (arguments.netlist, arguments.def_file, arguments.schedule, arguments.package):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    netlist_text, def_text = apply_fault(arguments.fault, open(arguments.netlist).read(),
                                         open(arguments.def_file).read())
    cells, drivers, loads = read_netlist(netlist_text)
    units, placements = read_def(def_text)
    lef_paths = arguments.lef
    if not lef_paths:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
        lef_paths = [kit] if os.path.isfile(kit) else []
    sizes = read_sizes(lef_paths)

    # OPERAND B FLOPS
    lanes = collections.defaultdict(dict)
    for name, (master, _) in cells.items():
        found = FLOP.match(name)
        if found:
            lanes[int(found.group(1))][int(found.group(2))] = name
    if not lanes:
        fail("no operand B flop of a multiplier lane in the netlist")
    present = {int(found.group(1)) for found in map(LANE.match, cells) if found}
    if sorted(lanes) != sorted(present) or sorted(lanes) != list(range(len(lanes))):
        fail(f"the netlist has operand B flops of lanes {sorted(lanes)} and cells of lanes {sorted(present)}")
    for lane, flops in sorted(lanes.items()):
        if sorted(flops) != list(range(OPERAND_BITS)):
            fail(f"lane {lane} has {len(flops)} operand B flops (bits {sorted(flops)}), not {OPERAND_BITS}")
        for bit, name in flops.items():
            master, pins = cells[name]
            if not master.startswith("sg13g2_sdfrbpq_") or "D" not in pins or "Q" not in pins:
                fail(f"{name} is a {master}, not a scan flop with a D pin")
            placed = placements.get(name)
            if not placed or not placed[1]:
                fail(f"{name} is {'missing from' if not placed else 'unplaced in'} the DEF")

    # LOAD CONDITION SOURCES
    count = len(lanes)
    programs = {}
    for program, runner in RUNNERS.items():
        interval, operations = read_operations(arguments.schedule, program, count)
        width = 1 + max((int(found.group(1)) for found in
                         (re.match(re.escape(runner) + r"\.cycle\[(\d+)\]\$", name) for name in cells) if found),
                        default=-1)
        if width != interval:
            fail(f"{runner} has a cycle register of {width} bits, but the {program} schedule at "
                 f"MUL_COUNT {count} has an interval of {interval}")
        selects = read_selects(arguments.package, program, count)
        programs[program] = {lane: pass_term(operations[lane], selects[lane]) for lane in range(count)}
    taps = collections.Counter()
    for program, runner in RUNNERS.items():
        for lane in range(count):
            taps.update(term_taps(runner, programs[program][lane]))
    sources = {}
    for net in sorted(taps):
        driver = drivers.get(net)
        if not driver or not cells[driver[0]][0].startswith("sg13g2_sdf"):
            fail(f"no register drives the load condition's source {net}")
        sources[net] = (driver[0], len(loads[net]))

    # PATCH PER LANE
    patches = {}
    for lane in range(count):
        patch = collections.Counter()
        for program in RUNNERS:
            patch.update(term_cost(programs[program][lane]))
        # The load drives every bit's gate, so its last OR2 is placed once for each eight of them.
        load_copies = math.ceil(OPERAND_BITS / MAX_FANOUT)
        terms = sum(1 for program in RUNNERS if programs[program][lane])
        patch["sg13g2_or2_1" if terms == 2 else "sg13g2_buf_1"] += load_copies
        patch["sg13g2_and2_1" if arguments.form == "zero" else "sg13g2_mux2_1"] += OPERAND_BITS
        patches[lane] = patch
    # A source net already at its fanout limit gives its taps to a buffered copy, or to a new buffer.
    shared = collections.Counter()
    copies = {}
    for net, (driver, fanout) in sources.items():
        if fanout + taps[net] <= MAX_FANOUT:
            continue
        for load, _ in loads[net]:
            master, pins = cells[load]
            if master.startswith("sg13g2_buf_") and len(loads[pins["X"]]) + taps[net] <= MAX_FANOUT:
                copies[net] = pins["X"]
                break
        else:
            shared["sg13g2_buf_1"] += 1

    # REPORT
    form = "D = operand & load" if arguments.form == "zero" else "D = load ? operand : Q"
    print(f"netlist {arguments.netlist}")
    print(f"def     {arguments.def_file}")
    print(f"lanes   {count}, patch form {form}")
    print()
    print("load condition sources (register, fanout now, taps added, origin in um)")
    for net, (driver, fanout) in sources.items():
        over = ""
        if fanout + taps[net] > MAX_FANOUT:
            over = f"  taps on the copy {copies[net]}" if net in copies else "  over the fanout limit, one buffer"
        placed = placements.get(driver)
        where = f"({placed[1][0] / units:.1f}, {placed[1][1] / units:.1f})" if placed and placed[1] else "unplaced"
        print(f"  {net:36s} {fanout:2d} +{taps[net]}  {where:16s}{over}")
    total = collections.Counter(shared)
    for lane in range(count):
        flops = lanes[lane]
        driver_kinds = collections.Counter()
        d_fanouts = collections.Counter()
        boxes = []
        for bit in range(OPERAND_BITS):
            master, pins = cells[flops[bit]]
            driver = drivers.get(pins["D"])
            driver_kinds[cells[driver[0]][0] if driver else "undriven"] += 1
            d_fanouts[len(loads[pins["D"]])] += 1
            _, (x, y, orient) = placements[flops[bit]]
            if sizes and master not in sizes:
                fail(f"the LEF gives no size for {master}")
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        low_x = min(box[0] for box in boxes)
        low_y = min(box[1] for box in boxes)
        high_x = max(box[2] for box in boxes)
        high_y = max(box[3] for box in boxes)
        centre_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        centre_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        print()
        print(f"lane {lane}")
        print(f"  operand B flops   {len(flops)} ({', '.join(f'{n} {k}' for k, n in sorted(collections.Counter(cells[f][0] for f in flops.values()).items()))})")
        print(f"  D drivers         {', '.join(f'{n} {k}' for k, n in driver_kinds.most_common())}")
        print(f"  D net fanout      {', '.join(f'{n} nets of {k}' for k, n in sorted(d_fanouts.items()))}")
        extent = "cell outlines" if sizes else "placement origins, no LEF"
        print(f"  bounding box      ({low_x:.2f}, {low_y:.2f}) to ({high_x:.2f}, {high_y:.2f}) um, {high_x - low_x:.1f} x {high_y - low_y:.1f} um, {extent}")
        print(f"  centroid          ({centre_x:.2f}, {centre_y:.2f}) um")
        reach = sorted(abs((box[0] + box[2]) / 2 - centre_x) + abs((box[1] + box[3]) / 2 - centre_y) for box in boxes)
        print(f"  from the centroid median {reach[len(reach) // 2]:.0f} um, farthest {reach[-1]:.0f} um, Manhattan")
        for program, runner in RUNNERS.items():
            print(f"  load, {program:8s}  {term_text(runner, programs[program][lane])}")
        patch = patches[lane]
        total.update(patch)
        print(f"  patch             {', '.join(f'{n} {k}' for k, n in sorted(patch.items()))}, {sum(patch.values())} gates")
        print(f"  twice             {', '.join(f'{2 * n} {k}' for k, n in sorted(patch.items()))}, {2 * sum(patch.values())} gates")
        if arguments.bits:
            for bit in range(OPERAND_BITS):
                master, pins = cells[flops[bit]]
                driver = drivers.get(pins["D"], ("undriven", ""))
                print(f"    b[{bit:2d}] D {pins['D']:12s} from {cells[driver[0]][0] if driver[0] in cells else driver[0]:18s} {driver[0]:14s} Q {pins['Q']}")
    print()
    if shared:
        print(f"source buffers      {', '.join(f'{n} {k}' for k, n in sorted(shared.items()))}")
    print(f"total               {', '.join(f'{n} {k}' for k, n in sorted(total.items()))}, {sum(total.values())} gates")
    print(f"twice               {', '.join(f'{2 * n} {k}' for k, n in sorted(total.items()))}, {2 * sum(total.values())} gates")


if __name__ == "__main__":
    main()
