#!/usr/bin/env python3
"""Modulo schedules of the engine programs for the update engine and the smoother.

Reads the per-symbol programs of model/cas_program.py, schedules them on the engine's units for
MUL_COUNT 2, 3 and 4, allocates the register file, checks the result by running the generated
tables cycle by cycle against the model, and writes rtl/cas_schedule_pkg.sv and doc/schedule.rst.
"""
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cas_arith import fadd, fsub, fmul, frecip, xmul, rhu, sat, wrap, ZERO  # noqa: E402
from cas_arith import store_diagonal, store_offdiagonal, load_diagonal, load_offdiagonal  # noqa: E402
from cas_program import TRACKS, forward_program, backward_program, execute  # noqa: E402

TRACK_ORDER = ("timing", "phase")
MUL_COUNTS = (2, 3, 4)

# UNITS
# Every unit has a registered operand select. The select happens in the cycle an operation is
# issued; the result leaves the unit LATENCY cycles later. Every unit forwards its last stage
# into the operand selects of that cycle and writes the register file at its end.

MULTIPLIER_MAX = 4
ADDER_COUNT = 3
ALU_COUNT = 2
ALU_OPERANDS = 5

LATENCY = {"multiplier": 2, "adder": 2, "reciprocal": 3, "alu": 2}
FORWARDS = {"multiplier": True, "adder": True, "reciprocal": True, "alu": True}

OPCODE_UNIT = {
    "fadd": "adder", "fsub": "adder",
    "fmul": "multiplier", "xmul": "multiplier", "xmac": "multiplier",
    "frecip": "reciprocal",
    "xadd": "alu", "xsub": "alu", "xsum": "alu",
}

# Front end: the error of a symbol is in the front end's registers 8 cycles after its predict.
FRONT_END_DELAY = 8
# Memory: a request register loaded in cycle t reaches the macro in t+1, read data is in the
# wrapper's capture register from t+3.
MEMORY_READ_DELAY = 3

# Loop variables of each pass, as cas_model.forward_pass and backward_pass carry them.
FORWARD_LOOP = {"a": "a_next", "b": "b_next", "c": "c_next", "position": "position_next", "rate": "rate_f"}
FORWARD_CONSTANTS = ("r", "q0", "q1")
FORWARD_STORED_MEANS = (("timing", "position_f"), ("timing", "rate_f"), ("phase", "position_f"), ("phase", "rate_f"))
FORWARD_STORED_COVARIANCES = (("timing", "af"), ("timing", "bf"), ("timing", "cf"),
                              ("phase", "af"), ("phase", "bf"), ("phase", "cf"))
BACKWARD_LOOP = {"position_s": "position_s_next", "rate_s": "rate_s_next"}
BACKWARD_CONSTANTS = ("q0", "q1")
BACKWARD_MEANS_FIELDS = (("timing", "position_f"), ("timing", "rate_f"), ("phase", "position_f"), ("phase", "rate_f"))
BACKWARD_COVARIANCE_FIELDS = (("timing", "af"), ("timing", "bf"), ("timing", "cf"),
                              ("phase", "af"), ("phase", "bf"), ("phase", "cf"))
BACKWARD_STORED = (("timing", "position_s_next"), ("timing", "rate_s_next"),
                   ("phase", "position_s_next"), ("phase", "rate_s_next"))

# Lanes whose multiplier can take the front end's error straight into its multiply stage.
ERROR_LANE = {"timing": 0, "phase": 1}

# A value is copied from register to register when it must live longer than one interval; this
# bounds the number of registers one value may hold.
COPY_LIMIT = 3


def unit_table(mul_count):
    units = []
    for index in range(MULTIPLIER_MAX):
        units.append(("multiplier", index, index < mul_count))
    for index in range(ADDER_COUNT):
        units.append(("adder", index, True))
    units.append(("reciprocal", 0, True))
    for index in range(ALU_COUNT):
        units.append(("alu", index, True))
    return units


UNITS = unit_table(MULTIPLIER_MAX)
UNIT_INDEX = {(kind, index): number for number, (kind, index, _) in enumerate(UNITS)}
PORTS_PER_UNIT = {"multiplier": 3, "adder": 2, "reciprocal": 1, "alu": ALU_OPERANDS}
PORT_BASE = {}
_base = 0
for _number, (_kind, _index, _) in enumerate(UNITS):
    PORT_BASE[_number] = _base
    _base += PORTS_PER_UNIT[_kind]
PORT_COUNT = _base
UNIT_COUNT = len(UNITS)


def instance_count(kind, mul_count):
    return {"multiplier": mul_count, "adder": ADDER_COUNT, "reciprocal": 1, "alu": ALU_COUNT,
            "means": 1, "covariances": 1}[kind]


# GRAPH


class Node:
    def __init__(self, name, kind, resource=None, opcode=None, parameters=None, track=None):
        self.name = name
        self.kind = kind            # "op", "predict", "write_means", "write_covariances", "read_means", "read_covariances"
        self.resource = resource    # unit kind or memory name, None for predict
        self.opcode = opcode
        self.parameters = parameters or {}
        self.track = track
        self.operands = []          # (port, value name)
        self.destination = None
        self.pin = None             # fixed instance
        self.bypass = False         # multiplier takes the error in its multiply stage
        self.time = None
        self.instance = None


class Value:
    def __init__(self, name, kind, producer=None, window=None, loop=False, external=None, track=None):
        self.name = name
        self.kind = kind            # "op", "external", "constant"
        self.producer = producer    # node index for op values
        self.window = window        # (anchor node, first offset, last offset) for windowed externals
        self.loop = loop            # read in the next symbol through a dedicated loop register
        self.external = external    # external source name
        self.track = track
        self.reads = []             # (node index, port, distance); distance 1 reads the previous symbol's value


class Program:
    def __init__(self, name):
        self.name = name
        self.nodes = []
        self.values = {}
        self.externals = []
        self.loop_names = []        # loop register names in a fixed order
        self.edges = []

    def add_node(self, node):
        self.nodes.append(node)
        return len(self.nodes) - 1

    def value(self, name):
        return self.values[name]


def global_name(track, name):
    return track + "." + name


def operand_names(opcode, operands):
    if opcode == "xsum":
        return [term[1] for term in operands]
    return list(operands)


def build_ops(program, track, ops, loop_map, inputs):
    """Adds the operations of one track; returns the local names they define."""
    defined = {}
    for destination, opcode, operands, parameters in ops:
        node = Node(global_name(track, destination), "op", OPCODE_UNIT[opcode], opcode, dict(parameters), track)
        node.destination = global_name(track, destination)
        if opcode == "xsum":
            node.parameters["terms"] = operands
        index = program.add_node(node)
        names = operand_names(opcode, operands)
        # the multiplier takes the gain on A, the fixed factor on B and the addend on C
        ports = [2, 0, 1] if opcode == "xmac" else list(range(len(names)))
        for port, name in zip(ports, names):
            node.operands.append((port, name))
        defined[destination] = index
    return defined


def forward_graph():
    program = Program("forward")
    predict = program.add_node(Node("predict", "predict"))
    write_means = program.add_node(Node("write_means", "write_means", "means"))
    write_covariances = program.add_node(Node("write_covariances", "write_covariances", "covariances"))
    for track in TRACK_ORDER:
        for name in FORWARD_CONSTANTS:
            external = global_name(track, name)
            program.externals.append(external)
            program.values[external] = Value(external, "constant", external=external, track=track)
        error = global_name(track, "error")
        program.externals.append(error)
        program.values[error] = Value(error, "external", window=(predict, FRONT_END_DELAY + 1, None),
                                      external=error, track=track)
    for track in TRACK_ORDER:
        ops = forward_program(track)
        defined = build_ops(program, track, ops, FORWARD_LOOP, None)
        for local, index in defined.items():
            node = program.nodes[index]
            program.values[node.destination] = Value(node.destination, "op", producer=index, track=track)
        for loop_name, next_name in FORWARD_LOOP.items():
            program.values[global_name(track, next_name)].loop = True
            program.loop_names.append(global_name(track, loop_name))
        for index in defined.values():
            node = program.nodes[index]
            resolved = []
            for port, name in node.operands:
                if name in FORWARD_LOOP:
                    value_name, distance = global_name(track, FORWARD_LOOP[name]), 1
                elif name == "error":
                    value_name, distance = global_name(track, "error"), 0
                    if node.destination == global_name(track, "position_next"):
                        node.bypass = True
                        node.pin = ERROR_LANE[track]
                else:
                    value_name, distance = global_name(track, name), 0
                resolved.append((port, value_name))
                if not (name == "error" and node.bypass):
                    program.values[value_name].reads.append((index, port, distance))
            node.operands = resolved
        # predict reads the predicted position of the symbol
        program.values[global_name(track, "position_next")].reads.append((predict, TRACK_ORDER.index(track), 1))
    for field, (track, name) in enumerate(FORWARD_STORED_MEANS):
        program.values[global_name(track, name)].reads.append((write_means, field, 0))
    for field, (track, name) in enumerate(FORWARD_STORED_COVARIANCES):
        program.values[global_name(track, name)].reads.append((write_covariances, field, 0))
    program.anchor = predict
    return program


def backward_graph():
    program = Program("backward")
    read_means = program.add_node(Node("read_means", "read_means", "means"))
    read_covariances = program.add_node(Node("read_covariances", "read_covariances", "covariances"))
    write_means = program.add_node(Node("write_means", "write_means", "means"))
    for track, name in BACKWARD_MEANS_FIELDS:
        external = global_name(track, name)
        program.externals.append(external)
        program.values[external] = Value(external, "external", window=(read_means, MEMORY_READ_DELAY, None),
                                         external=external, track=track)
    for track, name in BACKWARD_COVARIANCE_FIELDS:
        external = global_name(track, name)
        program.externals.append(external)
        program.values[external] = Value(external, "external", window=(read_covariances, MEMORY_READ_DELAY, None),
                                         external=external, track=track)
    for track in TRACK_ORDER:
        for name in BACKWARD_CONSTANTS:
            external = global_name(track, name)
            program.externals.append(external)
            program.values[external] = Value(external, "constant", external=external, track=track)
    for track in TRACK_ORDER:
        ops = backward_program(track)
        defined = build_ops(program, track, ops, BACKWARD_LOOP, None)
        for local, index in defined.items():
            node = program.nodes[index]
            program.values[node.destination] = Value(node.destination, "op", producer=index, track=track)
        for loop_name, next_name in BACKWARD_LOOP.items():
            program.values[global_name(track, next_name)].loop = True
            program.loop_names.append(global_name(track, loop_name))
        for index in defined.values():
            node = program.nodes[index]
            resolved = []
            for port, name in node.operands:
                if name in BACKWARD_LOOP:
                    value_name, distance = global_name(track, BACKWARD_LOOP[name]), 1
                else:
                    value_name, distance = global_name(track, name), 0
                resolved.append((port, value_name))
                program.values[value_name].reads.append((index, port, distance))
            node.operands = resolved
    for field, (track, name) in enumerate(BACKWARD_STORED):
        program.values[global_name(track, name)].reads.append((write_means, field, 0))
    program.anchor = read_means
    return program


def accepts_forward(node):
    return node.kind == "op"


def output_offset(node):
    return LATENCY[node.resource]


def build_edges(program, interval):
    """Constraints time[j] - time[i] >= weight, as (i, j, weight)."""
    edges = []
    for value in program.values.values():
        if value.kind == "op":
            producer = program.nodes[value.producer]
            offset = output_offset(producer)
            forwards = FORWARDS[producer.resource]
            for reader, _, distance in value.reads:
                node = program.nodes[reader]
                ready = offset if (forwards and accepts_forward(node)) else offset + 1
                edges.append((value.producer, reader, ready - distance * interval))
                # a loop register holds one symbol's value for one interval; other values are
                # copied along a few registers
                span = interval if value.loop else COPY_LIMIT * interval
                edges.append((reader, value.producer, distance * interval - offset - span))
        elif value.kind == "external":
            anchor, first, _ = value.window
            last = first + (COPY_LIMIT + 1) * interval - 1
            for reader, _, distance in value.reads:
                edges.append((anchor, reader, first))
                edges.append((reader, anchor, -last))
    for node_index, node in enumerate(program.nodes):
        if node.bypass:
            edges.append((program.anchor, node_index, FRONT_END_DELAY - 1))
            edges.append((node_index, program.anchor, -(FRONT_END_DELAY - 1)))
    return edges


# SCHEDULER


class Infeasible(Exception):
    pass


def longest_paths(count, edges):
    negative = -10 ** 9
    distance = [[negative] * count for _ in range(count)]
    for index in range(count):
        distance[index][index] = 0
    for i, j, weight in edges:
        if weight > distance[i][j]:
            distance[i][j] = weight
    for k in range(count):
        row_k = distance[k]
        for i in range(count):
            through = distance[i][k]
            if through == negative:
                continue
            row_i = distance[i]
            for j in range(count):
                if row_k[j] != negative and through + row_k[j] > row_i[j]:
                    row_i[j] = through + row_k[j]
    for index in range(count):
        if distance[index][index] > 0:
            raise Infeasible("a recurrence does not close in the interval")
    return distance


def recurrence_bound(program):
    """Smallest interval at which every loop closes."""
    for interval in range(1, 64):
        try:
            longest_paths(len(program.nodes), build_edges(program, interval))
            return interval
        except Infeasible:
            continue
    raise Infeasible("no interval closes the loops")


def resource_bound(program, mul_count):
    counts = {}
    for node in program.nodes:
        if node.resource:
            counts[node.resource] = counts.get(node.resource, 0) + 1
    return max(-(-count // instance_count(kind, mul_count)) for kind, count in counts.items())


def schedule(program, interval, mul_count, budget=200000):
    """Tries both placement orders and keeps the schedule with the smaller register file."""
    best = None
    failure = None
    for late in (False, True):
        try:
            steps = schedule_once(program, interval, mul_count, late, budget)
        except Infeasible as reason:
            failure = reason
            continue
        cost = register_cost(program, interval, mul_count)
        if best is None or cost < best[0]:
            best = (cost, steps, [(node.time, node.instance) for node in program.nodes])
    if best is None:
        raise failure
    for node, (time, instance) in zip(program.nodes, best[2]):
        node.time, node.instance = time, instance
    return best[1]


def schedule_once(program, interval, mul_count, late, budget):
    count = len(program.nodes)
    edges = build_edges(program, interval)
    distance = longest_paths(count, edges)
    negative = -10 ** 9
    anchor = program.anchor
    lower = [distance[anchor][i] if distance[anchor][i] != negative else 0 for i in range(count)]
    upper = [-distance[i][anchor] if distance[i][anchor] != negative else lower[i] + 3 * interval
             for i in range(count)]
    lower[anchor] = upper[anchor] = 0
    table = {}
    times = [None] * count
    instances = [None] * count
    steps = [0]

    def free_instance(node, time):
        if node.resource is None:
            return 0
        slot = time % interval
        choices = [node.pin] if node.pin is not None else range(instance_count(node.resource, mul_count))
        for instance in choices:
            if (node.resource, instance, slot) not in table:
                return instance
        return None

    def search(lower, upper):
        steps[0] += 1
        if steps[0] > budget:
            raise Infeasible("search budget spent")
        pending = [i for i in range(count) if times[i] is None]
        if not pending:
            return True
        pending.sort(key=lambda i: (upper[i] - lower[i], lower[i], i))
        node_index = pending[0]
        node = program.nodes[node_index]
        # memory reads only feed others, so they go as late as they can; in the late order every
        # operation does, which packs chains without a recurrence just ahead of their readers
        span = range(lower[node_index], upper[node_index] + 1)
        for time in (reversed(span) if late or node.kind.startswith("read") else span):
            instance = free_instance(node, time)
            if instance is None:
                continue
            new_lower = list(lower)
            new_upper = list(upper)
            new_lower[node_index] = new_upper[node_index] = time
            feasible = True
            for other in pending:
                if other == node_index:
                    continue
                if distance[node_index][other] != negative:
                    new_lower[other] = max(new_lower[other], time + distance[node_index][other])
                if distance[other][node_index] != negative:
                    new_upper[other] = min(new_upper[other], time - distance[other][node_index])
                if new_lower[other] > new_upper[other]:
                    feasible = False
                    break
            if not feasible:
                continue
            times[node_index] = time
            instances[node_index] = instance
            if node.resource is not None:
                table[(node.resource, instance, time % interval)] = node_index
            if search(new_lower, new_upper):
                return True
            times[node_index] = None
            instances[node_index] = None
            if node.resource is not None:
                del table[(node.resource, instance, time % interval)]
        return False

    if not search(lower, upper):
        raise Infeasible("no schedule at this interval")
    for index, node in enumerate(program.nodes):
        node.time = times[index]
        node.instance = instances[index]
    improve(program, interval, mul_count, distance)
    shift = min(node.time for node in program.nodes)
    for node in program.nodes:
        node.time -= shift
    return steps[0]


def register_cost(program, interval, mul_count):
    try:
        allocation = allocate(program, interval, mul_count, copy_limit=None)
    except Infeasible:
        return None
    return (allocation.wire_cost, allocation.occupancy)


def assign_instances(program, times, interval, mul_count):
    """Units for given issue times, pinned operations first; None if a slot runs out."""
    table = set()
    instances = [None] * len(program.nodes)
    order = sorted(range(len(program.nodes)), key=lambda i: (program.nodes[i].pin is None, i))
    for index in order:
        node = program.nodes[index]
        if node.resource is None:
            instances[index] = 0
            continue
        slot = times[index] % interval
        choices = [node.pin] if node.pin is not None else range(instance_count(node.resource, mul_count))
        for instance in choices:
            if (node.resource, instance, slot) not in table:
                table.add((node.resource, instance, slot))
                instances[index] = instance
                break
        else:
            return None
    return instances


def push(program, edges, times, index, delta):
    """Moves one operation by delta and drags along whatever its constraints then demand."""
    moved = list(times)
    moved[index] += delta
    changed = True
    rounds = 0
    while changed:
        changed = False
        rounds += 1
        if rounds > 4 * len(times):
            return None
        for i, j, weight in edges:
            if moved[j] - moved[i] < weight:
                if delta > 0:
                    moved[j] = moved[i] + weight
                else:
                    moved[i] = moved[j] - weight
                changed = True
    return moved


def improve_by_pushing(program, interval, mul_count, rounds=6):
    """Moves an operation together with everything it pushes, where the register file shrinks."""
    edges = build_edges(program, interval)
    best = register_cost(program, interval, mul_count)
    for _ in range(rounds):
        changed = False
        for index in range(len(program.nodes)):
            for delta in list(range(-interval, 0)) + list(range(1, interval + 1)):
                times = [node.time for node in program.nodes]
                moved = push(program, edges, times, index, delta)
                if moved is None:
                    continue
                instances = assign_instances(program, moved, interval, mul_count)
                if instances is None:
                    continue
                saved = [(node.time, node.instance) for node in program.nodes]
                for node, time, instance in zip(program.nodes, moved, instances):
                    node.time, node.instance = time, instance
                cost = register_cost(program, interval, mul_count)
                if cost is not None and cost < best:
                    best = cost
                    changed = True
                else:
                    for node, (time, instance) in zip(program.nodes, saved):
                        node.time, node.instance = time, instance
        if not changed:
            break
    return best


def improve(program, interval, mul_count, distance, rounds=12):
    improve_single(program, interval, mul_count, distance, rounds)
    improve_by_pushing(program, interval, mul_count)
    improve_single(program, interval, mul_count, distance, rounds)


def improve_single(program, interval, mul_count, distance, rounds=12):
    """Moves one operation at a time to wherever the register file gets smaller."""
    negative = -10 ** 9
    nodes = program.nodes
    count = len(nodes)
    table = {}
    for index, node in enumerate(nodes):
        if node.resource is not None:
            table[(node.resource, node.instance, node.time % interval)] = index
    best = register_cost(program, interval, mul_count)
    if best is None:
        raise Infeasible("the first schedule has no register allocation")
    for _ in range(rounds):
        changed = False
        for index, node in enumerate(nodes):
            lower = [nodes[j].time + distance[j][index] for j in range(count)
                     if j != index and distance[j][index] != negative]
            upper = [nodes[j].time - distance[index][j] for j in range(count)
                     if j != index and distance[index][j] != negative]
            low = max(lower) if lower else node.time - interval
            high = min(upper) if upper else node.time + interval
            original = (node.time, node.instance)
            chosen = original
            if node.resource is not None:
                del table[(node.resource, node.instance, node.time % interval)]
            for time in range(low, high + 1):
                if time == original[0]:
                    continue
                if node.resource is None:
                    instance = 0
                else:
                    choices = [node.pin] if node.pin is not None else range(instance_count(node.resource, mul_count))
                    instance = next((k for k in choices if (node.resource, k, time % interval) not in table), None)
                    if instance is None:
                        continue
                node.time, node.instance = time, instance
                cost = register_cost(program, interval, mul_count)
                if cost is not None and cost < best:
                    best = cost
                    chosen = (time, instance)
                    changed = True
            node.time, node.instance = chosen
            if node.resource is not None:
                table[(node.resource, node.instance, node.time % interval)] = index
        if not changed:
            break
    return best


# REGISTER ALLOCATION


class Holding:
    """One register that holds a value for part of its life."""

    def __init__(self, value, write_time, source, first, last):
        self.value = value
        self.write_time = write_time    # the register is written at the end of this cycle
        self.source = source            # ("unit", n), ("external", name) or ("holding", Holding)
        self.first = first
        self.last = last
        self.register = None


class Allocation:
    def __init__(self, program, interval, mul_count):
        self.program = program
        self.interval = interval
        self.mul_count = mul_count
        self.holdings = []
        self.reads = []                 # (time, node index, port, source)
        self.loop_registers = {}
        self.registers = 0


def unit_number(node):
    return UNIT_INDEX[(node.resource, node.instance)]


def window_bounds(program, value):
    anchor, first, _ = value.window
    start = program.nodes[anchor].time + first
    return start, start + program.interval_used - 1


def allocate(program, interval, mul_count, copy_limit=COPY_LIMIT):
    program.interval_used = interval
    allocation = Allocation(program, interval, mul_count)
    loop_holdings = {}
    for value in program.values.values():
        reads = []
        for reader, port, distance in value.reads:
            reads.append((program.nodes[reader].time + distance * interval, reader, port))
        if not reads:
            continue
        if value.kind == "constant":
            for time, reader, port in reads:
                allocation.reads.append((time, reader, port, ("external", value.external), "always"))
            continue
        if value.kind == "op":
            producer = program.nodes[value.producer]
            output = producer.time + output_offset(producer)
            forwards = FORWARDS[producer.resource]
            unit = ("unit", unit_number(producer))
            direct_first, direct_last = (output, output) if forwards else (None, None)
            write_time = output
            source = unit
        else:
            direct_first, direct_last = window_bounds(program, value)
            write_time = None
            source = ("external", value.external)
        direct = []
        stored = []
        for time, reader, port in reads:
            if direct_first is not None and direct_first <= time <= direct_last and accepts_forward(program.nodes[reader]):
                direct.append((time, reader, port))
            else:
                stored.append((time, reader, port))
        first_reads = []
        for time, reader, port in direct:
            if value.loop and time >= program.nodes[reader].time + interval:
                # a forwarded loop value: the first symbol finds it in the loop register instead,
                # where the start of the pass wrote it
                allocation.reads.append((time, reader, port, source, "later"))
                first_reads.append((time, reader, port))
            else:
                allocation.reads.append((time, reader, port, source, "always"))
        if not stored and not value.loop:
            continue
        latest = max([time for time, _, _ in stored] + [write_time + 1 if write_time is not None else 0])
        if value.kind == "op":
            if value.loop and latest - write_time > interval:
                raise Infeasible("loop value %s is read after its register is rewritten" % value.name)
            count = -(-(latest - write_time) // interval)
            writes = [write_time] + [latest - (count - k) * interval for k in range(1, count)]
        else:
            # a windowed external is copied into the register file early enough for its last reader
            start, end = direct_first, direct_last
            count = -(-(latest - end) // interval)
            first = max(start, latest - count * interval)
            writes = [first + k * interval for k in range(count)]
        if copy_limit is not None and count > copy_limit:
            raise Infeasible("value %s needs %d registers" % (value.name, count))
        holdings = []
        for index, time in enumerate(writes):
            last = writes[index + 1] if index + 1 < len(writes) else latest
            origin = source if index == 0 else ("holding", holdings[-1])
            holdings.append(Holding(value, time, origin, time + 1, last))
        for time, reader, port in stored:
            for holding in holdings:
                if holding.first <= time <= holding.last:
                    allocation.reads.append((time, reader, port, ("holding", holding), "always"))
                    break
            else:
                raise Infeasible("read of %s at %d has no holding register" % (value.name, time))
        for time, reader, port in first_reads:
            allocation.reads.append((time, reader, port, ("holding", holdings[0]), "first"))
        for holding in holdings:
            if holding.last < holding.first:
                holding.last = holding.first
        if value.loop:
            loop_holdings[value.name] = holdings[0]
        allocation.holdings.extend(holdings)

    # Float registers come first, then fixed ones; in each class the loop registers come first,
    # in the order of the program's loop names.
    loop_map = FORWARD_LOOP if program.name == "forward" else BACKWARD_LOOP
    classes = {True: [], False: []}
    for loop_name in program.loop_names:
        track, local = loop_name.split(".")
        holding = loop_holdings.get(global_name(track, loop_map[local]))
        if holding is None:
            raise Infeasible("loop value %s is never read" % loop_name)
        classes[value_is_float(program, holding.value)].append(("loop", loop_name, holding))
    others = [holding for holding in allocation.holdings if not holding.value.loop]
    others.sort(key=lambda holding: (-(holding.last - holding.first), holding.first, holding.value.name))
    for holding in others:
        if holding.last - holding.first + 1 > interval:
            raise Infeasible("holding of %s is longer than the interval" % holding.value.name)
        classes[value_is_float(program, holding.value)].append(("value", None, holding))
    # Each register costs its flops and its write enable, and each distinct connection from a
    # register to an operand port, or from a source to a register, costs an AND-OR row of its
    # width. A value goes to the free register that adds the least of these.
    readers = {}
    for time, reader, port, source, _ in allocation.reads:
        if source[0] == "holding" and program.nodes[reader].kind == "op":
            readers.setdefault(id(source[1]), set()).add(node_port(program.nodes[reader], port))

    def write_key(holding):
        kind, item = holding.source
        if kind == "holding":
            return ("register", item.register) if item.register is not None else ("value", id(item))
        return holding.source

    counts = {}
    numbered = {}
    wire_cost = 0
    for is_float in (True, False):
        width = 24 if is_float else 16
        occupied = []
        ports = []
        sources = []
        for kind, loop_name, holding in classes[is_float]:
            wanted = readers.get(id(holding), set())
            key = write_key(holding)
            if kind == "loop":
                holding.register = len(occupied)
                occupied.append(set(range(interval)))
                ports.append(set(wanted))
                sources.append({key})
                numbered[loop_name] = (is_float, holding.register)
                continue
            cycles = set(time % interval for time in range(holding.first, holding.last + 1))
            best = None
            for register, used in enumerate(occupied):
                if used & cycles:
                    continue
                added = len(wanted - ports[register]) + (0 if key in sources[register] else 1)
                if best is None or added < best[0]:
                    best = (added, register)
            if best is None or best[0] > 2 + len(wanted) + 1:
                holding.register = len(occupied)
                occupied.append(set(cycles))
                ports.append(set(wanted))
                sources.append({key})
            else:
                register = best[1]
                holding.register = register
                occupied[register] |= cycles
                ports[register] |= wanted
                sources[register].add(key)
        counts[is_float] = len(occupied)
        wire_cost += width * (2 * len(occupied) + sum(len(item) for item in ports)
                              + sum(len(item) for item in sources))
    direct_pairs = set()
    for time, reader, port, source, _ in allocation.reads:
        if source[0] != "holding" and program.nodes[reader].kind == "op":
            direct_pairs.add((node_port(program.nodes[reader], port), source))
    allocation.wire_cost = wire_cost + 24 * len(direct_pairs)
    allocation.float_registers = counts[True]
    allocation.fixed_registers = counts[False]
    for holding in allocation.holdings:
        if not value_is_float(program, holding.value):
            holding.register += counts[True]
    for loop_name, (is_float, register) in numbered.items():
        allocation.loop_registers[loop_name] = register + (0 if is_float else counts[True])
    allocation.occupancy = sum(holding.last - holding.first + 1 for holding in allocation.holdings)
    allocation.registers = counts[True] + counts[False]
    return allocation


FLOAT_OPCODES = ("fadd", "fsub", "fmul", "frecip")


def value_is_float(program, value):
    if value.kind == "op":
        return program.nodes[value.producer].opcode in FLOAT_OPCODES
    if value.kind == "constant":
        return True
    local = value.name.split(".")[1]
    return local in ("af", "bf", "cf")



# TABLES


def shift_code(shift):
    return shift & 15


ALU_SHIFT_CODE = {0: 0, 2: 1, 6: 2}


def control_word(node):
    """Control bits of one operation, as the unit decodes them."""
    if node.resource == "adder":
        return 1 if node.opcode == "fsub" else 0
    if node.resource == "reciprocal":
        return 0
    if node.resource == "multiplier":
        if node.opcode == "fmul":
            return 0
        parameters = node.parameters
        shift = parameters.get("shift", 0)
        bits = parameters.get("bits", 16)
        mode = parameters.get("mode", "sat")
        word = 1
        word |= shift_code(shift) << 1
        word |= (1 if bits == 12 else 0) << 5
        word |= (1 if mode == "wrap" else 0) << 6
        word |= (1 if node.bypass else 0) << 7
        return word
    # alu: per operand [negate, shift code (2 bits)], then the wrap bit
    terms = alu_terms(node)
    word = 0
    for index, (sign, shift) in enumerate(terms):
        word |= ((1 if sign == "-" else 0) | (ALU_SHIFT_CODE[shift] << 1)) << (3 * index)
    word |= (1 if node.parameters.get("mode") == "wrap" else 0) << 15
    return word


def alu_terms(node):
    parameters = node.parameters
    if node.opcode == "xadd":
        return [("+", 0), ("+", parameters["shift"])]
    if node.opcode == "xsub":
        return [("+", 0), ("-", 0)]
    return [(sign, shift) for sign, _, shift in parameters["terms"]]


def node_port(node, port):
    return PORT_BASE[unit_number(node)] + port


class Tables:
    pass


def make_tables(program, allocation, interval, mul_count):
    tables = Tables()
    tables.interval = interval
    externals = program.externals
    tables.externals = externals
    register_base = UNIT_COUNT + len(externals)

    def source_index(source):
        kind, item = source
        if kind == "unit":
            return item
        if kind == "external":
            return UNIT_COUNT + externals.index(item)
        return register_base + item.register

    last_time = 0
    selects = []
    for time, reader, port, source, condition in allocation.reads:
        node = program.nodes[reader]
        last_time = max(last_time, time)
        if node.kind == "op":
            code = {"always": 0, "first": 1, "later": 2}[condition]
            # Every select names its operation's stage: a condition reads its first symbol, and the
            # operand B load of a multiplier lane its validity.
            stage = node.time // interval
            selects.append((time % interval, stage, code, node_port(node, port), source_index(source)))
    selects = sorted(set(selects))
    controls = []
    for node in program.nodes:
        if node.kind == "op":
            word = control_word(node)
            if word:
                controls.append((node.time % interval, unit_number(node), word))
            last_time = max(last_time, node.time + output_offset(node))
    writes = []
    for holding in allocation.holdings:
        writes.append((holding.write_time % interval, holding.write_time // interval, holding.register,
                       source_index(holding.source)))
        last_time = max(last_time, holding.last, holding.write_time)
    events = {}
    for node in program.nodes:
        if node.kind != "op":
            # predict_valid is a register, loaded one cycle ahead of the predict
            load = node.time - 1 if node.kind == "predict" else node.time
            events[node.kind] = (load % interval, load // interval)
            if node.kind == "predict":
                tables.predict_time = node.time
            last_time = max(last_time, node.time + (MEMORY_READ_DELAY if node.kind.startswith("read") else 1))
    fields = {}
    for time, reader, port, source, _ in allocation.reads:
        node = program.nodes[reader]
        if node.kind in ("write_means", "write_covariances"):
            if source[0] != "holding":
                raise Infeasible("stored field without a register")
            fields[(node.kind, port)] = source[1].register
    tables.stages = last_time // interval + 1
    tables.selects = selects
    tables.controls = sorted(controls)
    tables.writes = sorted(writes)
    tables.events = events
    tables.fields = fields
    tables.registers = allocation.registers
    tables.float_registers = allocation.float_registers
    tables.loop_registers = allocation.loop_registers
    tables.register_base = register_base
    tables.source_count = register_base + allocation.registers
    check_tables(program, tables)
    return tables


def check_tables(program, tables):
    """Every port reads one source and every register takes one write in each cycle."""
    seen = {}
    for cycle, stage, condition, port, source in tables.selects:
        key = (cycle, port)
        seen.setdefault(key, set()).add(condition)
    for (cycle, port), conditions in seen.items():
        if not (conditions == {0} or conditions == {1, 2}):
            raise Infeasible("port %d selects two sources in cycle %d" % (port, cycle))
    written = {}
    for cycle, stage, register, source in tables.writes:
        if (cycle, register) in written:
            raise Infeasible("register %d is written twice in cycle %d" % (register, cycle))
        written[(cycle, register)] = source
    used = {}
    for node in program.nodes:
        if node.resource is not None:
            key = (node.resource, node.instance, node.time % tables.interval)
            if key in used:
                raise Infeasible("%s %d is issued twice in cycle %d" % key)
            used[key] = node.name


# CYCLE CHECK
# Runs the tables as the RTL does: a kernel of `interval` cycles repeats, an event in stage k of
# kernel pass j belongs to symbol j - k, register writes and memory requests only happen for
# symbols of the pass, units compute whatever they are given. The results are compared with the
# model's interpreter.


def unit_compute(node, operands, error_value):
    opcode = node.opcode
    parameters = node.parameters
    if opcode in ("fadd", "fsub", "fmul"):
        if None in operands[:2]:
            return None
        return {"fadd": fadd, "fsub": fsub, "fmul": fmul}[opcode](operands[0], operands[1])
    if opcode == "frecip":
        if operands[0] is None:
            return None
        return frecip(operands[0])
    if opcode in ("xmul", "xmac"):
        if opcode == "xmul":
            k, x = operands[0], operands[1]
            c = 0
            bits, mode = 16, "sat"
        else:
            k = operands[0]
            x = error_value if node.bypass else operands[1]
            c = operands[2]
            bits, mode = parameters["bits"], parameters["mode"]
        if None in (k, x, c):
            return None
        product = xmul(k, x, parameters["shift"], bits)
        total = c + product
        return wrap(total, 16) if mode == "wrap" else sat(total, 16)
    terms = alu_terms(node)
    if any(value is None for value in operands[:len(terms)]):
        return None
    total = 0
    for (sign, shift), value in zip(terms, operands):
        term = rhu(value, shift)
        total += term if sign == "+" else -term
    return wrap(total, 16) if parameters.get("mode") == "wrap" else sat(total, 16)


def run_cycles(program, allocation, tables, count, externals_for, initial_loop, on_event):
    interval = tables.interval
    stages = tables.stages
    registers = [None] * tables.registers
    for name, register in allocation.loop_registers.items():
        registers[register] = initial_loop[name]
    select_at = {}
    for time, reader, port, source, condition in allocation.reads:
        select_at.setdefault(time % interval, []).append((time, reader, port, source, condition))
    in_flight = {}
    windowed = {}
    errors = []
    for kernel in range(count + stages - 1):
        for cycle in range(interval):
            now = kernel * interval + cycle
            outputs = in_flight.pop(now, {})

            def read(source, symbol, window_value):
                kind, item = source
                if kind == "unit":
                    return outputs.get(item)
                if kind == "external":
                    return window_value(item, symbol)
                return registers[item.register]

            def window_value(name, symbol):
                value = program.values[name]
                if value.kind == "constant":
                    return externals_for(name, symbol)
                return windowed.get(name)

            # operations issued in this cycle
            issued = {}
            for time, reader, port, source, condition in select_at.get(cycle, []):
                stage = time // interval
                symbol = kernel - stage
                node = program.nodes[reader]
                reader_symbol = kernel - node.time // interval
                if condition == "first" and reader_symbol != 0:
                    continue
                if condition == "later" and reader_symbol == 0:
                    continue
                issued.setdefault(reader, {})[port] = (read(source, symbol, window_value), symbol, time)
            for node_index, node in enumerate(program.nodes):
                if node.kind != "op" or node.time % interval != cycle:
                    continue
                symbol = kernel - node.time // interval
                ports = issued.get(node_index, {})
                operand_count = 3 if node.opcode == "xmac" else (5 if node.resource == "alu" else
                                                                 (1 if node.opcode == "frecip" else 2))
                values = []
                for port in range(operand_count):
                    entry = ports.get(port)
                    values.append(entry[0] if entry else 0 if node.resource == "alu" else None)
                if node.bypass:
                    values[1] = 0
                error_value = externals_for(dict(node.operands)[1], symbol) \
                    if node.bypass and 0 <= symbol < count else None
                try:
                    result = unit_compute(node, values, error_value)
                except (TypeError, IndexError):
                    # operands of a symbol outside the pass can be any register's contents
                    if 0 <= symbol < count:
                        raise
                    result = None
                in_flight.setdefault(now + output_offset(node), {})[unit_number(node)] = result
            # pseudo operations reading registers
            for node_index, node in enumerate(program.nodes):
                if node.kind == "op" or node.time % interval != cycle:
                    continue
                symbol = kernel - node.time // interval
                if not (0 <= symbol < count):
                    continue
                values = {}
                for time, reader, port, source, _ in select_at.get(cycle, []):
                    if reader == node_index:
                        values[port] = read(source, symbol, window_value)
                on_event(node.kind, symbol, values, now, windowed)
            # register writes at the end of the cycle
            updates = []
            for holding in allocation.holdings:
                if holding.write_time % interval != cycle:
                    continue
                symbol = kernel - holding.write_time // interval
                if not (0 <= symbol < count):
                    continue
                value = read(holding.source, symbol, window_value)
                if value is None:
                    errors.append("%s written undefined for symbol %d" % (holding.value.name, symbol))
                updates.append((holding.register, value))
            for register, value in updates:
                registers[register] = value
            on_event("end_of_cycle", None, None, now, windowed)
    return errors


def check_forward(program, allocation, tables, count=24, seed=1):
    generator = random.Random(seed)
    from cas_arith import register_from_value, float_from_register
    constants = {}
    for track in TRACK_ORDER:
        constants[track] = {
            "p00": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -6)),
            "p11": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -18)),
            "q0": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -20)),
            "q1": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -30)),
            "r": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -4)),
        }
    errors_in = [{"timing": generator.randint(-2048, 2047), "phase": generator.randint(-32768, 32767)}
                 for _ in range(count)]
    prior = {"timing": (generator.randint(-3000, 3000), generator.randint(-500, 500)),
             "phase": (generator.randint(-32768, 32767), generator.randint(-500, 500))}
    # model
    state = {}
    for track in TRACK_ORDER:
        values = dict(constants[track])
        values["a"], values["b"], values["c"] = values["p00"], ZERO, values["p11"]
        values["position"], values["rate"] = prior[track]
        state[track] = values
    expected_means, expected_covariances, expected_predicts = [], [], []
    for symbol in range(count):
        expected_predicts.append((state["timing"]["position"], state["phase"]["position"]))
        for track in TRACK_ORDER:
            state[track]["error"] = errors_in[symbol][track]
            execute(forward_program(track), state[track])
        expected_means.append(tuple(state[t][n] for t, n in FORWARD_STORED_MEANS))
        expected_covariances.append(tuple(state[t][n] for t, n in FORWARD_STORED_COVARIANCES))
        for track in TRACK_ORDER:
            values = state[track]
            for loop_name, next_name in FORWARD_LOOP.items():
                values[loop_name] = values[next_name]
    # tables
    initial = {}
    for track in TRACK_ORDER:
        initial[global_name(track, "a")] = constants[track]["p00"]
        initial[global_name(track, "b")] = ZERO
        initial[global_name(track, "c")] = constants[track]["p11"]
        initial[global_name(track, "position")] = prior[track][0]
        initial[global_name(track, "rate")] = prior[track][1]
    means, covariances, predicts = {}, {}, {}
    predict_node = program.nodes[program.anchor]

    def externals_for(name, symbol):
        track, local = name.split(".")
        if local == "error":
            return errors_in[symbol][track] if 0 <= symbol < count else None
        return constants[track][local]

    pending_errors = {}

    def on_event(kind, symbol, values, now, windowed):
        if kind == "predict":
            predicts[symbol] = (values[0], values[1])
            pending_errors[now + FRONT_END_DELAY] = symbol
        elif kind == "write_means":
            means[symbol] = tuple(values[i] for i in range(4))
        elif kind == "write_covariances":
            covariances[symbol] = tuple(values[i] for i in range(6))
        elif kind == "end_of_cycle":
            if now in pending_errors:
                symbol = pending_errors.pop(now)
                for track in TRACK_ORDER:
                    windowed[global_name(track, "error")] = errors_in[symbol][track]

    faults = run_cycles(program, allocation, tables, count, externals_for, initial, on_event)
    for symbol in range(count):
        if predicts.get(symbol) != expected_predicts[symbol]:
            faults.append("predict %d: %s, model %s" % (symbol, predicts.get(symbol), expected_predicts[symbol]))
        if means.get(symbol) != expected_means[symbol]:
            faults.append("means %d: %s, model %s" % (symbol, means.get(symbol), expected_means[symbol]))
        if covariances.get(symbol) != expected_covariances[symbol]:
            faults.append("covariances %d: %s, model %s" % (symbol, covariances.get(symbol),
                                                             expected_covariances[symbol]))
    del predict_node
    return faults


def check_backward(program, allocation, tables, count=20, seed=2):
    generator = random.Random(seed)
    from cas_arith import register_from_value, float_from_register
    constants = {}
    for track in TRACK_ORDER:
        constants[track] = {
            "q0": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -20)),
            "q1": float_from_register(register_from_value(generator.uniform(0.5, 2.0) * 2.0 ** -30)),
        }
    means = [tuple(generator.randint(-32768, 32767) for _ in range(4)) for _ in range(count)]
    covariance_words = []
    for _ in range(count):
        words = []
        for _track in TRACK_ORDER:
            words.extend([(generator.randint(1, 31) << 5) | generator.randint(0, 31),
                          (generator.randint(0, 31) << 5) | generator.randint(0, 31),
                          (generator.randint(1, 31) << 5) | generator.randint(0, 31)])
        covariance_words.append(tuple(words))
    # model, in the order of backward_pass
    smoothed = list(means)
    for symbol in range(count - 2, -1, -1):
        following = smoothed[symbol + 1]
        result = []
        for index, track in enumerate(TRACK_ORDER):
            stored = covariance_words[symbol][3 * index:3 * index + 3]
            values = {
                "af": load_diagonal(stored[0], "p00"), "bf": load_offdiagonal(stored[1]),
                "cf": load_diagonal(stored[2], "p11"),
                "position_f": means[symbol][2 * index], "rate_f": means[symbol][2 * index + 1],
                "position_s": following[2 * index], "rate_s": following[2 * index + 1],
                "q0": constants[track]["q0"], "q1": constants[track]["q1"],
            }
            execute(backward_program(track), values)
            result.extend((values["position_s_next"], values["rate_s_next"]))
        smoothed[symbol] = tuple(result)
    # tables: kernel symbol i is memory address count - 2 - i
    steps = count - 1
    memory = list(means)
    initial = {}
    for index, track in enumerate(TRACK_ORDER):
        initial[global_name(track, "position_s")] = means[count - 1][2 * index]
        initial[global_name(track, "rate_s")] = means[count - 1][2 * index + 1]
    arriving = {}

    def externals_for(name, symbol):
        track, local = name.split(".")
        return constants[track][local]

    def on_event(kind, symbol, values, now, windowed):
        address = count - 2 - symbol if symbol is not None else None
        if kind == "read_means":
            word = memory[address]
            fields = {}
            for field, (track, name) in enumerate(BACKWARD_MEANS_FIELDS):
                fields[global_name(track, name)] = word[field]
            arriving.setdefault(now + MEMORY_READ_DELAY - 1, []).append(fields)
        elif kind == "read_covariances":
            words = covariance_words[address]
            fields = {}
            for field, (track, name) in enumerate(BACKWARD_COVARIANCE_FIELDS):
                word = words[field]
                if name == "af":
                    fields[global_name(track, name)] = load_diagonal(word, "p00")
                elif name == "cf":
                    fields[global_name(track, name)] = load_diagonal(word, "p11")
                else:
                    fields[global_name(track, name)] = load_offdiagonal(word)
            arriving.setdefault(now + MEMORY_READ_DELAY - 1, []).append(fields)
        elif kind == "write_means":
            memory[address] = tuple(values[i] for i in range(4))
        elif kind == "end_of_cycle":
            for fields in arriving.pop(now, []):
                windowed.update(fields)

    faults = run_cycles(program, allocation, tables, steps, externals_for, initial, on_event)
    for address in range(count):
        if memory[address] != smoothed[address]:
            faults.append("smoothed %d: %s, model %s" % (address, memory[address], smoothed[address]))
    return faults


# SOLVE


def solve(program, mul_count, first_interval=None, budget=200000):
    bound = max(recurrence_bound(program), resource_bound(program, mul_count))
    interval = max(bound, first_interval or 0)
    while interval < 40:
        try:
            fresh = forward_graph() if program.name == "forward" else backward_graph()
            steps = schedule(fresh, interval, mul_count, budget)
            allocation = allocate(fresh, interval, mul_count)
            tables = make_tables(fresh, allocation, interval, mul_count)
            return fresh, allocation, tables, bound, steps
        except Infeasible as reason:
            print("  %s MUL_COUNT %d: interval %d fails (%s)" % (program.name, mul_count, interval, reason))
            interval += 1
    raise Infeasible("no interval below 40")


# OUTPUT


def sv_list(items, indent="    "):
    lines = []
    for index, item in enumerate(items):
        lines.append(indent + item + ("," if index + 1 < len(items) else ""))
    return "\n".join(lines)


def write_package(path, results):
    select_max = max(len(t.selects) for (_, _, t, _, _) in results.values())
    control_max = max(len(t.controls) for (_, _, t, _, _) in results.values())
    write_max = max(len(t.writes) for (_, _, t, _, _) in results.values())
    register_max = max(t.registers for (_, _, t, _, _) in results.values())
    interval_max = max(t.interval for (_, _, t, _, _) in results.values())
    stage_max = max(t.stages for (_, _, t, _, _) in results.values())
    forward_externals = results[("forward", 3)][2].externals
    backward_externals = results[("backward", 3)][2].externals
    source_max = UNIT_COUNT + max(len(forward_externals), len(backward_externals)) + register_max

    out = []
    out.append("// Engine schedules, generated by scripts/gen_schedule.py from model/cas_program.py; do not edit.")
    out.append("package cas_schedule_pkg;")
    out.append("")
    out.append("  // UNITS")
    out.append("  // Units 0 to 3 are multipliers, 4 to 6 adders, 7 the reciprocal, 8 and 9 the ALUs. A")
    out.append("  // multiplier has ports A (gain or float), B (fixed or float) and C (addend), an adder A and B,")
    out.append("  // the reciprocal A, an ALU five operands.")
    out.append("  localparam int MULTIPLIER_MAX = %d;" % MULTIPLIER_MAX)
    out.append("  localparam int ADDER_COUNT = %d;" % ADDER_COUNT)
    out.append("  localparam int ALU_COUNT = %d;" % ALU_COUNT)
    out.append("  localparam int ALU_OPERANDS = %d;" % ALU_OPERANDS)
    out.append("  localparam int UNIT_COUNT = %d;" % UNIT_COUNT)
    out.append("  localparam int UNIT_ADDER = %d;" % UNIT_INDEX[("adder", 0)])
    out.append("  localparam int UNIT_RECIPROCAL = %d;" % UNIT_INDEX[("reciprocal", 0)])
    out.append("  localparam int UNIT_ALU = %d;" % UNIT_INDEX[("alu", 0)])
    out.append("  localparam int PORT_COUNT = %d;" % PORT_COUNT)
    out.append("  localparam int PORT_ADDER = %d;" % PORT_BASE[UNIT_INDEX[("adder", 0)]])
    out.append("  localparam int PORT_RECIPROCAL = %d;" % PORT_BASE[UNIT_INDEX[("reciprocal", 0)]])
    out.append("  localparam int PORT_ALU = %d;" % PORT_BASE[UNIT_INDEX[("alu", 0)]])
    out.append("  localparam int ERROR_LANE_TIMING = %d;" % ERROR_LANE["timing"])
    out.append("  localparam int ERROR_LANE_PHASE = %d;" % ERROR_LANE["phase"])
    out.append("")
    out.append("  // TABLE SIZES")
    out.append("  localparam int INTERVAL_MAX = %d;" % interval_max)
    out.append("  localparam int STAGE_MAX = %d;" % stage_max)
    out.append("  localparam int REGISTER_MAX = %d;" % register_max)
    out.append("  localparam int SOURCE_MAX = %d;" % source_max)
    out.append("  localparam int SELECT_MAX = %d;" % select_max)
    out.append("  localparam int CONTROL_MAX = %d;" % control_max)
    out.append("  localparam int WRITE_MAX = %d;" % write_max)
    out.append("")
    out.append("  // ENTRIES")
    out.append("  // A select names the stage of the operation that it feeds. One with condition 1 applies only")
    out.append("  // while that stage holds the first symbol, one with condition 2 only otherwise; condition 0")
    out.append("  // always applies.")
    out.append("  typedef struct packed {")
    out.append("    logic [3:0] cycle;")
    out.append("    logic [2:0] stage;")
    out.append("    logic [1:0] condition;")
    out.append("    logic [4:0] port;")
    out.append("    logic [6:0] source;")
    out.append("  } select_t;")
    out.append("")
    out.append("  typedef struct packed {")
    out.append("    logic [3:0]  cycle;")
    out.append("    logic [3:0]  unit;")
    out.append("    logic [15:0] control;")
    out.append("  } control_t;")
    out.append("")
    out.append("  typedef struct packed {")
    out.append("    logic [3:0] cycle;")
    out.append("    logic [2:0] stage;")
    out.append("    logic [5:0] target;")
    out.append("    logic [6:0] source;")
    out.append("  } write_t;")
    out.append("")
    out.append("  // PROGRAMS")
    out.append("  // Tables are indexed by program (0 forward, 1 backward) and MUL_COUNT - 2.")
    out.append("  localparam int PROGRAM_FORWARD = 0;")
    out.append("  localparam int PROGRAM_BACKWARD = 1;")
    out.append("")
    out.append("  // Sources are numbered units first, then external values, then registers, floats before")
    out.append("  // fixed ones. External values are numbered here from 0.")
    for index, name in enumerate(forward_externals):
        out.append("  localparam int FORWARD_EXTERNAL_%s = %d;" % (name.replace(".", "_").upper(), index))
    out.append("  localparam int FORWARD_EXTERNAL_COUNT = %d;" % len(forward_externals))
    for index, name in enumerate(backward_externals):
        out.append("  localparam int BACKWARD_EXTERNAL_%s = %d;" % (name.replace(".", "_").upper(), index))
    out.append("  localparam int BACKWARD_EXTERNAL_COUNT = %d;" % len(backward_externals))
    out.append("")

    programs = ("forward", "backward")

    accessors = []

    def accessor(name, dimensions):
        # constant expressions of some tools take a function call but not a two-level index
        function = name.lower()
        arguments = ", ".join("input int %s" % argument for argument, _ in dimensions)
        index = "".join("[%s]" % argument for argument, _ in dimensions)
        accessors.append("  function automatic int %s(%s);" % (function, arguments))
        accessors.append("    return %s%s;" % (name, index))
        accessors.append("  endfunction")
        accessors.append("")

    def per_program(name, getter, kind="int"):
        rows = []
        for program in programs:
            rows.append("'{" + ", ".join(str(getter(results[(program, m)][2], results[(program, m)]))
                                          for m in MUL_COUNTS) + "}")
        out.append("  localparam %s %s [2][3] = '{%s};" % (kind, name, ", ".join(rows)))
        accessor(name, (("program_index", 2), ("variant", 3)))

    out.append("  localparam int FORWARD_PREDICT_TIME [3] = '{%s};" % ", ".join(
        str(results[("forward", m)][2].predict_time) for m in MUL_COUNTS))
    per_program("KERNEL_INTERVAL", lambda t, r: t.interval)
    per_program("KERNEL_STAGES", lambda t, r: t.stages)
    per_program("REGISTER_COUNT", lambda t, r: t.registers)
    per_program("FLOAT_REGISTER_COUNT", lambda t, r: t.float_registers)
    per_program("REGISTER_BASE", lambda t, r: t.register_base)
    per_program("SELECT_COUNT", lambda t, r: len(t.selects))
    per_program("CONTROL_COUNT", lambda t, r: len(t.controls))
    per_program("WRITE_COUNT", lambda t, r: len(t.writes))
    out.append("")

    def events(program, kind):
        return [results[(program, m)][2].events[kind] for m in MUL_COUNTS]

    out.append("  // EVENTS")
    out.append("  // Each is the kernel cycle and stage in which the event's output register is loaded, so")
    out.append("  // predict_valid is high in the cycle after FORWARD_PREDICT.")
    for program, kind in (("forward", "predict"), ("forward", "write_means"), ("forward", "write_covariances"),
                          ("backward", "read_means"), ("backward", "read_covariances"), ("backward", "write_means")):
        cycles = events(program, kind)
        name = (program + "_" + kind).upper()
        out.append("  localparam int %s_CYCLE [3] = '{%s};" % (name, ", ".join(str(c) for c, _ in cycles)))
        out.append("  localparam int %s_STAGE [3] = '{%s};" % (name, ", ".join(str(s) for _, s in cycles)))
    out.append("")
    out.append("  // REGISTERS OF NAMED VALUES")
    forward_loop = results[("forward", 3)][0].loop_names
    out.append("  // Forward loop registers: %s." % ", ".join(forward_loop))
    accessor("FORWARD_LOOP_REGISTER", (("variant", 3), ("index", 10)))
    accessor("BACKWARD_LOOP_REGISTER", (("variant", 3), ("index", 4)))
    accessor("FORWARD_MEANS_REGISTER", (("variant", 3), ("index", 4)))
    accessor("FORWARD_COVARIANCE_REGISTER", (("variant", 3), ("index", 6)))
    accessor("BACKWARD_MEANS_REGISTER", (("variant", 3), ("index", 4)))
    out.append("  localparam int FORWARD_LOOP_REGISTER [3][%d] = '{%s};" % (
        len(forward_loop), ", ".join("'{" + ", ".join(str(results[("forward", m)][2].loop_registers[n])
                                                       for n in forward_loop) + "}" for m in MUL_COUNTS)))
    backward_loop = results[("backward", 3)][0].loop_names
    out.append("  // Backward loop registers: %s." % ", ".join(backward_loop))
    out.append("  localparam int BACKWARD_LOOP_REGISTER [3][%d] = '{%s};" % (
        len(backward_loop), ", ".join("'{" + ", ".join(str(results[("backward", m)][2].loop_registers[n])
                                                        for n in backward_loop) + "}" for m in MUL_COUNTS)))
    out.append("  // Stored fields: means as tau, rho, theta, omega; covariances as timing p00, p01, p11,")
    out.append("  // then phase p00, p01, p11.")
    out.append("  localparam int FORWARD_MEANS_REGISTER [3][4] = '{%s};" % ", ".join(
        "'{" + ", ".join(str(results[("forward", m)][2].fields[("write_means", f)]) for f in range(4)) + "}"
        for m in MUL_COUNTS))
    out.append("  localparam int FORWARD_COVARIANCE_REGISTER [3][6] = '{%s};" % ", ".join(
        "'{" + ", ".join(str(results[("forward", m)][2].fields[("write_covariances", f)]) for f in range(6)) + "}"
        for m in MUL_COUNTS))
    out.append("  localparam int BACKWARD_MEANS_REGISTER [3][4] = '{%s};" % ", ".join(
        "'{" + ", ".join(str(results[("backward", m)][2].fields[("write_means", f)]) for f in range(4)) + "}"
        for m in MUL_COUNTS))
    out.append("")

    def padded(entries, width, filler):
        return entries + [filler] * (width - len(entries))

    for title, attribute, maximum, filler, formatter in (
            ("SELECTS", "selects", select_max, "'0",
             lambda e: "'{cycle: 4'd%d, stage: 3'd%d, condition: 2'd%d, port: 5'd%d, source: 7'd%d}" % e),
            ("CONTROLS", "controls", control_max, "'0",
             lambda e: "'{cycle: 4'd%d, unit: 4'd%d, control: 16'h%04x}" % e),
            ("WRITES", "writes", write_max, "'0",
             lambda e: "'{cycle: 4'd%d, stage: 3'd%d, target: 6'd%d, source: 7'd%d}" % e)):
        kind = {"selects": "select_t", "controls": "control_t", "writes": "write_t"}[attribute]
        name = attribute.upper()
        out.append("  // %s" % title)
        out.append("  localparam %s %s [2][3][%d] = '{" % (kind, name, maximum))
        program_rows = []
        for program in programs:
            variant_rows = []
            for m in MUL_COUNTS:
                entries = [formatter(e) for e in getattr(results[(program, m)][2], attribute)]
                entries = padded(entries, maximum, filler)
                variant_rows.append("    '{\n" + sv_list(entries, "      ") + "\n    }")
            program_rows.append("   '{\n" + ",\n".join(variant_rows) + "\n   }")
        out.append(",\n".join(program_rows))
        out.append("  };")
        out.append("")
    out.append("  // ACCESS")
    out.extend(accessors)
    out.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def reservation_rows(program, tables, mul_count):
    interval = tables.interval
    rows = []
    resources = []
    for kind in ("multiplier", "adder", "reciprocal", "alu"):
        for instance in range(instance_count(kind, mul_count)):
            resources.append((kind, instance))
    memories = ["means", "covariances"]
    labels = {"multiplier": "mul", "adder": "add", "reciprocal": "rcp", "alu": "alu"}
    for kind, instance in resources:
        cells = [""] * interval
        for node in program.nodes:
            if node.resource == kind and node.instance == instance:
                track = "T" if node.track == "timing" else "P"
                local = node.name.split(".")[1]
                cells[node.time % interval] = "%s.%s/%d" % (track, local, node.time // interval)
        label = labels[kind] + str(instance) if kind != "reciprocal" else "rcp"
        rows.append([label] + cells)
    for memory in memories:
        cells = [""] * interval
        used = False
        for node in program.nodes:
            if node.resource == memory:
                cells[node.time % interval] = "%s/%d" % (node.kind.split("_")[0], node.time // interval)
                used = True
        if used:
            rows.append([memory[:5]] + cells)
    for node in program.nodes:
        if node.kind == "predict":
            cells = [""] * interval
            cells[node.time % interval] = "predict/%d" % (node.time // interval)
            rows.append(["front"] + cells)
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * max(width, 1) for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join((str(cell) if cell != "" else "..").ljust(width)
                              for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def loop_lines(program, tables):
    """Issue times of the operations on each loop, counted from the symbol's first event."""
    times = {node.name: node.time for node in program.nodes}
    interval = tables.interval
    lines = []
    if program.name == "forward":
        predict = times["predict"]
        lines.append("State loop, each track: predict at %d, error at %d, ``position_next`` issued at %d"
                     % (predict, predict + FRONT_END_DELAY, times["timing.position_next"]))
        lines.append("and %d with the error in its multiply stage, next predict at %d."
                     % (times["phase.position_next"], predict + interval))
        for track, label in (("timing", "timing"), ("phase", "phase")):
            chain = ["ab", "t", "w", "m1", "a_next"]
            parts = ", ".join("``%s`` %d" % (name, times[track + "." + name]) for name in chain)
            start = times[track + ".ab"]
            lines.append("")
            lines.append("Covariance loop, %s track: %s; ``a`` of the next symbol is ready at %d,"
                         % (label, parts, times[track + ".a_next"] + LATENCY["adder"]))
            lines.append("%d cycles after ``ab``. Through the reciprocal: ``s`` %d, ``is`` %d."
                         % (times[track + ".a_next"] + LATENCY["adder"] - start, times[track + ".s"],
                            times[track + ".is"]))
    else:
        for track in ("timing", "phase"):
            parts = ", ".join("``%s`` %d" % (name, times[track + "." + name])
                              for name in ("dt", "m00", "position_s_next"))
            lines.append("State loop, %s track: %s, next ``dt`` at %d. Reads: means %d, covariances %d;"
                         % (track, parts, times[track + ".dt"] + interval, times["read_means"],
                            times["read_covariances"]))
            lines.append("smoothed means written at %d." % times["write_means"])
            lines.append("")
        lines.pop()
    return lines


def write_document(path, results, summary):
    out = []
    out.append("Engine schedule")
    out.append("===============")
    out.append("")
    out.append("The update engine and the smoother run their per-symbol programs as modulo schedules on")
    out.append("shared units: ``MUL_COUNT`` multipliers, three float adders, one reciprocal and two")
    out.append("fixed-point ALUs. ``scripts/gen_schedule.py`` reads the programs of the model, schedules them,")
    out.append("allocates the register file, runs the resulting tables cycle by cycle against the model's")
    out.append("interpreter and writes ``rtl/cas_schedule_pkg.sv`` and this note. The tables below are its")
    out.append("output and are rewritten with it.")
    out.append("")
    out.append("Units and latencies")
    out.append("-------------------")
    out.append("")
    out.append("Every unit has a registered operand select. An operation is issued in the cycle its operands")
    out.append("are selected, and its result leaves the unit a fixed number of cycles later. Every unit")
    out.append("forwards that last stage into the operand selects of the same cycle and writes the register")
    out.append("file at its end. A reader in a later cycle takes the value from the register file.")
    out.append("")
    rows = [
        ["multiplier", "select, 16x16 product, round or normalize and saturate", "2", "yes"],
        ["adder", "select, align and add, normalize and saturate", "2", "yes"],
        ["reciprocal", "select, seed and first product, Newton product, normalize", "3", "yes"],
        ["ALU", "select, sum and saturate or wrap, result register", "2", "yes"],
    ]
    out.append(rst_table(["unit", "stages", "issue to use", "forwarded"], rows))
    out.append("")
    out.append("The reciprocal's latency of 3 cycles counts from its operand select, so a reciprocal issued")
    out.append("on the output of an adder adds 3 cycles to the chain.")
    out.append("The error of a symbol reaches the multiplier of lane 0 (timing) or lane 1 (phase) directly in")
    out.append("the multiply stage, 8 cycles after the predict, so that the next predicted position is in its")
    out.append("register 10 cycles after the last one.")
    out.append("")
    out.append("Initiation intervals")
    out.append("--------------------")
    out.append("")
    rows = []
    for program in ("forward", "backward"):
        for mul_count in MUL_COUNTS:
            _, allocation, tables, bound, _ = results[(program, mul_count)]
            rows.append([program, str(mul_count), str(tables.interval), str(bound), str(tables.stages),
                         str(tables.registers)])
    out.append(rst_table(["pass", "MUL_COUNT", "cycles a symbol", "lower bound", "stages", "registers"], rows))
    out.append("")
    out.append("The lower bound is the larger of the recurrence bound and the resource bound. Both passes")
    out.append("reach it at every ``MUL_COUNT``.")
    out.append("")
    for line in summary:
        out.append(line)
    out.append("")
    out.append("Loops")
    out.append("-----")
    out.append("")
    out.append("The forward pass has two recurrences per track. The covariance recurrence closes through")
    out.append("``ab``, ``t``, ``w``, ``m1`` and ``a_next``: three adds and two products, 10 cycles, with no")
    out.append("slack at an interval of 10. The path through the reciprocal (``s``, ``is``, ``m1``,")
    out.append("``a_next``) takes 9. The state recurrence runs from the predict through the front end (8")
    out.append("cycles) and the ``position_next`` product (2 cycles) to the next predict. The backward pass")
    out.append("closes its state recurrence through ``dt``, ``m00`` and the sum in 6 cycles; the covariance")
    out.append("terms of each symbol come from memory, so they only need throughput.")
    out.append("")
    for program in ("forward", "backward"):
        for mul_count in MUL_COUNTS:
            fresh, allocation, tables, bound, _ = results[(program, mul_count)]
            title = "%s pass, MUL_COUNT %d (interval %d)" % (program.capitalize(), mul_count, tables.interval)
            out.append(title)
            out.append("-" * len(title))
            out.append("")
            out.append("Cells give the operation as track and name, and after the slash the stage, that is the")
            out.append("symbol's delay in kernel passes. Memory cells give the request.")
            out.append("")
            header = ["unit"] + [str(cycle) for cycle in range(tables.interval)]
            out.append(rst_table(header, reservation_rows(fresh, tables, mul_count)))
            out.append("")
            out.extend(loop_lines(fresh, tables))
            out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "cas_schedule_pkg.sv"))
    parser.add_argument("--document", default=os.path.join(ROOT, "doc", "schedule.rst"))
    parser.add_argument("--check-only", action="store_true", help="schedule and check, write nothing")
    arguments = parser.parse_args()

    results = {}
    failures = 0
    summary = []
    for program_name in ("forward", "backward"):
        for mul_count in MUL_COUNTS:
            graph = forward_graph() if program_name == "forward" else backward_graph()
            fresh, allocation, tables, bound, steps = solve(graph, mul_count)
            results[(program_name, mul_count)] = (fresh, allocation, tables, bound, steps)
            if program_name == "forward":
                faults = check_forward(fresh, allocation, tables)
            else:
                faults = check_backward(fresh, allocation, tables)
            status = "checked" if not faults else "FAILED"
            failures += 1 if faults else 0
            print("%-8s MUL_COUNT %d: interval %2d (bound %2d), %d stages, %2d registers, %d search steps, %s"
                  % (program_name, mul_count, tables.interval, bound, tables.stages, tables.registers, steps, status))
            for fault in faults[:10]:
                print("   " + fault)
    if failures:
        print("%d schedules failed the cycle check" % failures)
        return 1
    if not arguments.check_only:
        write_package(arguments.package, results)
        write_document(arguments.document, results, summary)
        print("wrote %s and %s" % (os.path.relpath(arguments.package, ROOT), os.path.relpath(arguments.document, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
