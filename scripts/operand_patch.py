#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operand_change as plan  # noqa: E402

MASTERS = {"mux2": "sg13g2_mux2_1", "or2": "sg13g2_or2_1", "buf": "sg13g2_buf_2", "nor2": "sg13g2_nor2_1",
           "inv": "sg13g2_inv_1"}
# A spare that serves as a buffer, with the input that takes the signal: a multiplexer with S and
# A1 tied low passes A0, an OR2 with B tied low passes A.
BUFFER_INPUT = {"buf": "A", "mux2": "A0", "or2": "A"}
BUFFER_TIED = {"mux2": ("S", "A1"), "or2": ("B",)}
BUFFER_PENALTY = 60.0
SPARE = re.compile(r"^spare_c(\d+)_(mux2|or2|buf|nor2|inv)_(\d+)$")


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

    def take(self, kind, x, y, purpose, via=None, allow=None):
        # With a second point the spare goes where the path through it is shortest.
        free = [name for name in self.free[kind] if allow is None or allow(name)]
        if not free:
            fail(f"no free {kind} spare is left for {purpose}")

        def cost(name):
            sx, sy, _ = self.free[kind][name]
            reach = abs(sx - x) + abs(sy - y)
            detour = abs(sx - via[0]) + abs(sy - via[1]) if via else 0.0
            return (reach + detour, reach, name)

        name = min(free, key=cost)
        sx, sy, cluster = self.free[kind].pop(name)
        self.used.append((name, kind, cluster, sx, sy, abs(sx - x) + abs(sy - y), purpose))
        return name

    def take_buffer(self, x, y, purpose, towards, usable):
        # The cost weighs the register's leg twice against the rest of the way to the loads, and
        # a gate of drive 1 as if it lay BUFFER_PENALTY um further.
        best = None
        for kind in BUFFER_INPUT:
            for name, (sx, sy, _) in self.free[kind].items():
                if kind != "buf" and not usable(name, kind):
                    continue
                reach = abs(sx - x) + abs(sy - y)
                cost = 2 * reach + abs(sx - towards[0]) + abs(sy - towards[1]) + (0 if kind == "buf" else BUFFER_PENALTY)
                if best is None or (cost, name) < best[:2]:
                    best = (cost, name, kind)
        if best is None:
            fail(f"no free buffer is left for {purpose}")
        kind = best[2]
        return self.take(kind, x, y, purpose, allow=lambda name: name == best[1]), kind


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

    def gate(kind, x, y, purpose, pins, via=None, allow=None):
        name = spares.take(kind, x, y, purpose, via, allow)
        for pin, net in pins.items():
            edits.append((name, pin, net))
            if pin not in plan.OUTPUT_PINS:
                added[net] += 1
        return name

    def tied_low(name, kind):
        pins = cells[name][1]
        return all(drivers.get(pins.get(pin), ("", ""))[0] in tielo for pin in BUFFER_TIED[kind])

    tielo = {name for name, (master, _) in cells.items() if master == "sg13g2_tielo"}

    def source_location(net):
        driver = drivers.get(net)
        if not driver:
            fail(f"no cell drives {net}")
        return where(driver[0])

    # The load is the OR, over the lane's stage groups, of the group's stage_valid AND the OR of its
    # cycle bits: the same function as the RTL's for every state of the registers, not only for a
    # one-hot cycle. A multiplexer whose A0 stays tied low is the AND. Where no OR2 is left, a NOR2
    # and an inverter are the OR.
    def or_gate(first, second, output, x, y, purpose):
        if spares.free["or2"]:
            gate("or2", x, y, purpose, {"A": first, "B": second, "X": output})
            return
        inverted = new_net(f"{output}_n")
        gate("nor2", x, y, purpose, {"A": first, "B": second, "Y": inverted})
        gate("inv", x, y, purpose, {"A": inverted, "Y": output})

    def or_tree(inputs, prefix, x, y, purpose):
        level = 0
        while len(inputs) > 1:
            merged = []
            for index in range(0, len(inputs) - 1, 2):
                output = new_net(f"{prefix}_or{level}_{index // 2}")
                or_gate(inputs[index], inputs[index + 1], output, x, y, purpose)
                merged.append(output)
            if len(inputs) % 2:
                merged.append(inputs[-1])
            inputs = merged
            level += 1
        return inputs[0]

    lane_loads = {}
    for lane in range(count):
        flops = lanes[lane]
        flop_places = [where(flops[bit]) for bit in range(plan.OPERAND_BITS)]
        lane_x, lane_y = centre(flop_places)
        outputs = []
        for program, runner in plan.RUNNERS.items():
            for stage, cycles in terms[(lane, program)]:
                prefix = f"change_lane{lane}_{program}_stage{stage}"
                select = or_tree([f"{runner}.cycle[{cycle}]" for cycle in cycles], prefix, lane_x, lane_y,
                                 f"lane {lane} {program} cycles")
                term = new_net(f"{prefix}_term")
                gate("mux2", lane_x, lane_y, f"lane {lane} {program} stage",
                     {"A1": f"{runner}.stage_valid[{stage}]", "S": select, "X": term})
                outputs.append(term)
        if len(outputs) > 2:
            half = len(outputs) // 2
            outputs = [or_tree(outputs[:half], f"change_lane{lane}_first", lane_x, lane_y, f"lane {lane} terms"),
                       or_tree(outputs[half:], f"change_lane{lane}_second", lane_x, lane_y, f"lane {lane} terms")]

        # The load drives 24 selects over the lane, so it is taken by a buffer for each eight
        # bits, each next to the bits that it serves.
        if len(outputs) == 2:
            total = new_net(f"change_lane{lane}_load")
            or_gate(outputs[0], outputs[1], total, lane_x, lane_y, f"lane {lane} load")
        else:
            total = outputs[0]
        order = sorted(range(plan.OPERAND_BITS), key=lambda bit: (flop_places[bit][0], flop_places[bit][1]))
        copies = math.ceil(plan.OPERAND_BITS / plan.MAX_FANOUT)
        for copy in range(copies):
            bits = order[copy * plan.MAX_FANOUT:(copy + 1) * plan.MAX_FANOUT]
            x, y = centre([flop_places[bit] for bit in bits])
            load = new_net(f"change_lane{lane}_load{copy}")
            gate("buf", x, y, f"lane {lane} load copy {copy}", {"A": total, "X": load})
            for bit in bits:
                lane_loads[(lane, bit)] = load

    # HOLD MULTIPLEXERS
    # Every bit takes the old operand on A1 and its own Q on A0, next to its flop, and the flop's
    # D moves to the multiplexer's output. The operand keeps its wiring up to the flop's side.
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
             {"A0": pins["Q"], "A1": pins["D"], "S": lane_loads[(lane, bit)], "X": hold})
        edits.append((flop, "D", hold))

    # SOURCE FANOUT
    # A register that gains more than one load, or would pass the fanout limit, hands its new
    # loads to a buffer next to it, so that its own net keeps its load and wiring.
    buffered = {}
    for net, extra in sorted(added.items()):
        if net in nets or not any(net.startswith(runner + ".") for runner in plan.RUNNERS.values()):
            continue
        existing = len(loads[net])
        if existing + extra <= plan.MAX_FANOUT and extra < 2:
            continue
        x, y = source_location(net)
        copy = new_net(f"change_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}_copy")
        # The register's own output carries its wiring and the way to the buffer, so the buffer is
        # taken near the register, on the way to the new loads: a buffer, or a multiplexer or OR2
        # whose other inputs stay tied low, where no buffer lies near.
        targets = [where(inst) for inst, pin, value in edits if value == net and pin not in plan.OUTPUT_PINS]
        buffer, kind = spares.take_buffer(x, y, f"fanout of {net}", centre(targets), tied_low)
        edits[:] = [(inst, pin, copy if value == net and inst not in lanes_flops(lanes) else value)
                    for inst, pin, value in edits]
        edits.append((buffer, BUFFER_INPUT[kind], net))
        edits.append((buffer, "X", copy))
        buffered[net] = (existing, extra, copy, buffer)
    new_loads = collections.Counter(net for inst, pin, net in edits if pin not in plan.OUTPUT_PINS)
    for net, extra in new_loads.items():
        if net not in nets and net not in buffered:
            existing = len(loads[net])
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
