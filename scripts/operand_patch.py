#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operand_change as plan  # noqa: E402

MASTERS = {"mux2": "sg13g2_mux2_1", "or2": "sg13g2_or2_1", "buf": "sg13g2_buf_2"}
SPARE = re.compile(r"^spare_c(\d+)_(mux2|or2|buf)_(\d+)$")


def fail(message):
    print(f"operand_patch: FAIL {message}")
    sys.exit(1)


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# SPARES

class Spares:
    def __init__(self, placements, units, avoided):
        self.free = collections.defaultdict(dict)
        for name, (master, place) in placements.items():
            found = SPARE.match(name)
            if found and place and name not in avoided:
                kind = found.group(2)
                if master != MASTERS[kind]:
                    fail(f"spare {name} is a {master}, not a {MASTERS[kind]}")
                self.free[kind][name] = (place[0] / units, place[1] / units, int(found.group(1)))
        self.used = []

    def take(self, kind, x, y, purpose, via=None):
        # With a second point the spare goes where the path through it is shortest.
        if not self.free[kind]:
            fail(f"no free {kind} spare is left for {purpose}")

        def cost(name):
            sx, sy, _ = self.free[kind][name]
            reach = abs(sx - x) + abs(sy - y)
            detour = abs(sx - via[0]) + abs(sy - via[1]) if via else 0.0
            return (reach + detour, reach, name)

        name = min(self.free[kind], key=cost)
        sx, sy, cluster = self.free[kind].pop(name)
        self.used.append((name, kind, cluster, sx, sy, abs(sx - x) + abs(sy - y), purpose))
        return name


def main():
    parser = argparse.ArgumentParser(description="Spare cell assignment of the operand B load change")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--out", required=True, help="the edit list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--schedule", default=os.path.join(plan.REPOSITORY, "doc", "schedule.rst"))
    parser.add_argument("--package", default=os.path.join(plan.REPOSITORY, "rtl", "cas_schedule_pkg.sv"))
    parser.add_argument("--avoid", help="spares that a routing round could not reach, one a line")
    arguments = parser.parse_args()
    avoided = set()
    if arguments.avoid and os.path.exists(arguments.avoid):
        avoided = {line.split()[0] for line in open(arguments.avoid) if line.strip() and not line.startswith("#")}

    cells, drivers, loads = plan.read_netlist(open(arguments.netlist).read())
    units, placements = plan.read_def(open(arguments.def_file).read())
    spares = Spares(placements, units, avoided)

    def where(instance):
        placed = placements.get(instance)
        if not placed or not placed[1]:
            fail(f"{instance} is not placed in the DEF")
        return placed[1][0] / units, placed[1][1] / units

    # OPERAND B FLOPS
    lanes = collections.defaultdict(dict)
    for name in cells:
        found = plan.FLOP.match(name)
        if found:
            lanes[int(found.group(1))][int(found.group(2))] = name
    count = len(lanes)
    if sorted(lanes) != list(range(count)) or any(sorted(f) != list(range(plan.OPERAND_BITS)) for f in lanes.values()):
        fail("the netlist does not hold 24 operand B flops in every lane")

    # LOAD TERMS
    terms = {}
    for program, runner in plan.RUNNERS.items():
        _, operations = plan.read_operations(arguments.schedule, program, count)
        selects = plan.read_selects(arguments.package, program, count)
        for lane in range(count):
            terms[(lane, program)] = plan.pass_term(operations[lane], selects[lane])

    edits = []
    added = collections.Counter()
    nets = []

    def new_net(name):
        nets.append(name)
        return name

    def gate(kind, x, y, purpose, pins, via=None):
        name = spares.take(kind, x, y, purpose, via)
        for pin, net in pins.items():
            edits.append((name, pin, net))
            if pin not in ("X",):
                added[net] += 1
        return name

    def source_location(net):
        driver = drivers.get(net)
        if not driver:
            fail(f"no cell drives {net}")
        return where(driver[0])

    # Each term is built next to the registers it reads, as an OR of the group's cycle bits that
    # selects the group's stage_valid over the terms before it.
    lane_loads = {}
    for lane in range(count):
        flops = lanes[lane]
        flop_places = [where(flops[bit]) for bit in range(plan.OPERAND_BITS)]
        lane_x, lane_y = centre(flop_places)
        outputs = []
        for program, runner in plan.RUNNERS.items():
            groups = terms[(lane, program)]
            if not groups:
                continue
            term = f"{runner}.stage_valid[{groups[0][0]}]"
            for index, (stage, cycles) in enumerate(groups[1:], start=1):
                select = f"{runner}.cycle[{cycles[0]}]"
                for extra, cycle in enumerate(cycles[1:]):
                    combined = new_net(f"change_lane{lane}_{program}_select{index}_{extra}")
                    gate("or2", lane_x, lane_y, f"lane {lane} {program} cycles",
                         {"A": select, "B": f"{runner}.cycle[{cycle}]", "X": combined})
                    select = combined
                chosen = new_net(f"change_lane{lane}_{program}_term{index}")
                gate("mux2", lane_x, lane_y, f"lane {lane} {program} stage",
                     {"A0": term, "A1": f"{runner}.stage_valid[{stage}]", "S": select, "X": chosen})
                term = chosen
            outputs.append(term)

        # The load drives 24 selects, so its last gate is repeated once for each eight bits,
        # each copy next to the bits that it serves.
        order = sorted(range(plan.OPERAND_BITS), key=lambda bit: (flop_places[bit][0], flop_places[bit][1]))
        copies = math.ceil(plan.OPERAND_BITS / plan.MAX_FANOUT)
        for copy in range(copies):
            bits = order[copy * plan.MAX_FANOUT:(copy + 1) * plan.MAX_FANOUT]
            x, y = centre([flop_places[bit] for bit in bits])
            load = new_net(f"change_lane{lane}_load{copy}")
            if len(outputs) == 2:
                gate("or2", x, y, f"lane {lane} load copy {copy}", {"A": outputs[0], "B": outputs[1], "X": load})
            else:
                gate("buf", x, y, f"lane {lane} load copy {copy}", {"A": outputs[0], "X": load})
            for bit in bits:
                lane_loads[(lane, bit)] = load

    # HOLD MULTIPLEXERS
    # Every bit takes the old operand on A1 and its own Q on A0; the flop's D moves to the output.
    pairs = []
    for lane in range(count):
        for bit in range(plan.OPERAND_BITS):
            pairs.append((lane, bit))
    for lane, bit in pairs:
        flop = lanes[lane][bit]
        master, pins = cells[flop]
        x, y = where(flop)
        hold = new_net(f"change_lane{lane}_b{bit}_next")
        gate("mux2", x, y, f"lane {lane} b[{bit}] hold",
             {"A0": pins["Q"], "A1": pins["D"], "S": lane_loads[(lane, bit)], "X": hold},
             via=source_location(pins["D"]))
        edits.append((flop, "D", hold))

    # SOURCE FANOUT
    # A net that would pass the fanout limit hands its new loads to a buffer next to its driver.
    buffered = {}
    for net, extra in sorted(added.items()):
        if net in nets:
            continue
        existing = len(loads[net])
        if net in {pins["D"] for lane in lanes.values() for flop in lane.values() for pins in [cells[flop][1]]}:
            existing -= 1
        if existing + extra <= plan.MAX_FANOUT:
            continue
        x, y = source_location(net)
        copy = new_net(f"change_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}_copy")
        buffer = spares.take("buf", x, y, f"fanout of {net}")
        edits[:] = [(inst, pin, copy if value == net and inst not in lanes_flops(lanes) else value)
                    for inst, pin, value in edits]
        edits.append((buffer, "A", net))
        edits.append((buffer, "X", copy))
        buffered[net] = (existing, extra, copy, buffer)
    new_loads = collections.Counter(net for inst, pin, net in edits if pin != "X")
    for net, extra in new_loads.items():
        if net not in nets and net not in buffered:
            existing = len(loads[net]) - (1 if any(cells[f][1]["D"] == net for f in lanes_flops(lanes)) else 0)
            if existing + extra > plan.MAX_FANOUT:
                fail(f"{net} would drive {existing + extra} pins")
        elif net in nets and extra > plan.MAX_FANOUT:
            fail(f"{net} would drive {extra} pins")

    # EDIT LIST
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/operand_patch.py from the routed netlist and DEF of release 1.2.\n")
        handle.write("# net NAME creates a net; connect INSTANCE PIN NET moves the pin onto the net.\n")
        for net in nets:
            handle.write(f"net {net}\n")
        for inst, pin, net in edits:
            handle.write(f"connect {inst} {pin} {net}\n")

    # REPORT
    kinds = collections.Counter(kind for _, kind, *_ in spares.used)
    with open(arguments.report, "w") as handle:
        handle.write(f"spares used: {len(spares.used)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})\n")
        handle.write(f"new nets: {len(nets)}\n")
        handle.write(f"spares avoided: {len(avoided)}\n")
        for net, (existing, extra, copy, buffer) in buffered.items():
            handle.write(f"buffered source: {net} {existing} + {extra} loads, new loads on {copy} from {buffer}\n")
        distances = sorted(used[5] for used in spares.used)
        handle.write(f"distance from target: median {distances[len(distances) // 2]:.0f} um, farthest {distances[-1]:.0f} um\n")
        handle.write("# spare kind cluster x y distance purpose\n")
        for name, kind, cluster, x, y, distance, purpose in spares.used:
            handle.write(f"{name} {kind} {cluster} {x:.2f} {y:.2f} {distance:.1f} {purpose}\n")
    print(open(arguments.report).read().split("# spare")[0], end="")


def lanes_flops(lanes):
    return {flop for lane in lanes.values() for flop in lane.values()}


if __name__ == "__main__":
    main()
