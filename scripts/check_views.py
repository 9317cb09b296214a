#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

LIMIT = 0.03
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
# Clock pin checks and insertion delays, which have no data path to compare.
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class CannotRun(Exception):
    pass


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CannotRun("Liberty ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token.strip('"'))
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while (token := take()) != ")":
                    if token != ",":
                        args.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    group.groups.append(body(Group(name, args)))
                else:
                    group.attributes.setdefault(name, args)
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                raise CannotRun(f"Liberty: cannot read '{name} {mark}'")

    root = Group("root", [])
    while position < len(tokens):
        name = take()
        if take() != "(":
            raise CannotRun(f"Liberty: cannot read '{name}' at the top level")
        args = []
        while (token := take()) != ")":
            if token != ",":
                args.append(token.strip('"'))
        if take() != "{":
            raise CannotRun(f"Liberty: '{name}' opens no group")
        root.groups.append(body(Group(name, args)))
    return root


def numbers(words):
    try:
        return [float(value) for word in words for value in word.split(",") if value.strip()]
    except ValueError as error:
        raise CannotRun(f"Liberty: not a number in {words}") from error


# TABLES
class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        self.variables, self.axes = [], []
        if name != "scalar":
            if name not in templates:
                raise CannotRun(f"Liberty: no template {name}")
            template = templates[name]
            for index in (1, 2):
                variable = template.attributes.get(f"variable_{index}")
                if variable:
                    axis = group.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
                    if axis is None:
                        raise CannotRun(f"Liberty: template {name} has no index_{index}")
                    self.variables.append(variable)
                    self.axes.append(numbers(axis))
        values = group.attributes.get("values")
        if values is None:
            raise CannotRun(f"Liberty: a {group.kind} table has no values")
        rows = [numbers([row]) for row in values]
        if len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise CannotRun(f"Liberty: a {group.kind} table does not fit its template {name}")
            self.values = rows
        else:
            flat = [value for row in rows for value in row]
            size = len(self.axes[0]) if self.axes else 1
            if len(flat) != size:
                raise CannotRun(f"Liberty: a {group.kind} table does not fit its template {name}")
            self.values = [flat]

    def at(self, point):
        try:
            where = [point[variable] for variable in self.variables]
        except KeyError as error:
            raise CannotRun(f"Liberty: no operating point for {error.args[0]}") from error
        if len(where) == 0:
            return self.values[0][0]
        if len(where) == 1:
            return interpolate(self.axes[0], self.values[0], where[0])
        column = [interpolate(self.axes[1], row, where[1]) for row in self.values]
        return interpolate(self.axes[0], column, where[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


# ARCS OF THE MODEL
def liberty_arcs(path, library_name, cell_name):
    with open(path) as handle:
        root = parse_liberty(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: expected one library")
    library = libraries[0]
    if library.args != [library_name]:
        raise CannotRun(f"{path}: library {' '.join(library.args)}, expected {library_name}")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CannotRun(f"{path}: no cell {cell_name}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    directions = {pin.args[0]: "clock" if pin.attributes.get("clock") == "true" else pin.attributes.get("direction")
                  for pin in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        directions.update({pin.args[0]: pin.attributes.get("direction", bus.attributes.get("direction"))
                           for pin in bus.find("pin")})

    # Several groups of one arc are merged as a timer reads them: the latest for a late delay or a
    # check, the earliest for an early delay.
    arcs, skipped = {}, 0
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in CLOCK_TYPES:
                skipped += 1
                continue
            if kind in CHECK_TYPES:
                check, clock_edge = CHECK_TYPES[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                names = [(check, clock_edge, max)]
            elif kind in EDGE_TYPES:
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                names = [("clock_late", EDGE_TYPES[kind], max), ("clock_early", EDGE_TYPES[kind], min)]
            elif kind == "combinational":
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                names = [("combinational_late", "-", max), ("combinational_early", "-", min)]
            else:
                raise CannotRun(f"{path}: pin {pin.args[0]} has a timing type {kind} that the check cannot compare")
            if not related:
                raise CannotRun(f"{path}: pin {pin.args[0]} has a {kind} arc without a related pin")
            for pin_edge, table_name in tables.items():
                capacitance = float(pin.attributes.get(f"{pin_edge}_capacitance", pin.attributes.get("capacitance", 0)))
                for table in timing.find(table_name):
                    model = Table(table, templates)
                    for arc_kind, related_edge, merge in names:
                        key = (pin.args[0], related, arc_kind, related_edge, pin_edge)
                        arcs.setdefault(key, (merge, [], capacitance))[1].append(model)
    return arcs, skipped, directions


# TIMER FIGURES
def timer_arcs(path, mode, corner):
    arcs = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["mode", mode, "corner", corner]:
            raise CannotRun(f"{path}: first line names {' '.join(header[1::2]) or 'nothing'}, expected {mode} {corner}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 10:
                raise CannotRun(f"{path}:{number}: expected ten fields")
            try:
                value, scale, related_slew, pin_slew, load = map(float, words[5:])
            except ValueError as error:
                raise CannotRun(f"{path}:{number}: not a number") from error
            key = tuple(words[:5])
            if key in arcs:
                raise CannotRun(f"{path}:{number}: arc given twice")
            arcs[key] = (value, scale, related_slew, pin_slew, load)
    if not arcs:
        raise CannotRun(f"{path}: no arcs")
    return arcs


# The output pins of the model carry the capacitance of their nets inside the macro, and a timer adds
# it to the load outside.
def operating_point(kind, related_slew, pin_slew, load, capacitance):
    point = {"related_pin_transition": related_slew, "constrained_pin_transition": pin_slew,
             "total_output_net_capacitance": load + capacitance}
    point["input_net_transition"] = pin_slew if kind.startswith("combinational") else related_slew
    return point


# COMPARISON
def compare(mode, corner, liberty_path, timer_path, cell_name, untimed):
    library_name = f"{cell_name}_{corner}" if mode == "func" else f"{cell_name}_{mode}_{corner}"
    model, skipped, directions = liberty_arcs(liberty_path, library_name, cell_name)
    timer = timer_arcs(timer_path, mode, corner)
    if not model:
        raise CannotRun(f"{liberty_path}: no port arcs")
    corner = f"{mode} {corner}"
    failures, rows = [], []

    # A port that lost its budget or its clock has no arcs in either view, so every port but the
    # clocks and the test controls must have a setup or delay arc.
    timed = {key[0] for key in set(model) | set(timer) if key[2] in ("setup", "clock_late", "combinational_late")}
    for name, direction in sorted(directions.items()):
        if direction in ("input", "output") and name not in untimed and name not in timed:
            failures.append(f"FAIL {corner} {name}: {direction} without a setup or delay arc")
    for key in sorted(set(model) - set(timer)):
        failures.append(f"FAIL {corner} {' '.join(key)}: in the Liberty, not found by the timer")
    for key in sorted(set(timer) - set(model)):
        failures.append(f"FAIL {corner} {' '.join(key)}: found by the timer, not in the Liberty")
    for key in sorted(set(model) & set(timer)):
        value, scale, related_slew, pin_slew, load = timer[key]
        merge, tables, capacitance = model[key]
        point = operating_point(key[2], related_slew, pin_slew, load, capacitance)
        liberty = merge(table.at(point) for table in tables)
        if scale <= 0:
            raise CannotRun(f"{timer_path}: arc {' '.join(key)} has no scale")
        error = abs(liberty - value) / scale
        rows.append((error, key, liberty, value))
        if error > LIMIT:
            failures.append(f"FAIL {corner} {' '.join(key)}: Liberty {liberty:.5f} ns, timer {value:.5f} ns, "
                            f"{100 * error:.2f}% over {LIMIT:.0%}")
    error, key, liberty, value = max(rows)
    _, far_key, far_liberty, far_value = max(rows, key=lambda row: abs(row[2] - row[3]))
    kinds = {}
    for _, arc, _, _ in rows:
        kinds[arc[2]] = kinds.get(arc[2], 0) + 1
    print(f"{corner}: {len(rows)} arc values ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{skipped} clock pin groups not compared")
    print(f"{corner}: worst {100 * error:.3f}% at {' '.join(key)} (Liberty {liberty:.5f} ns, timer {value:.5f} ns, "
          f"difference {1000 * (liberty - value):+.2f} ps)")
    print(f"{corner}: largest difference {1000 * (far_liberty - far_value):+.2f} ps at {' '.join(far_key)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of Liberty views with the timer's own figures.")
    parser.add_argument("views", nargs="+", metavar="MODE:CORNER:LIBERTY:FIGURES")
    parser.add_argument("--cell", default="suleja_cas")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT", help="an input held by case analysis")
    arguments = parser.parse_args()
    failures = []
    try:
        views = {}
        for view in arguments.views:
            mode, corner, liberty_path, timer_path = view.split(":")
            if (mode, corner) in views:
                raise CannotRun(f"{mode} {corner} is given twice")
            views[(mode, corner)] = (liberty_path, timer_path)
        missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in views]
        if missing:
            raise CannotRun(f"no model for {', '.join(missing)}")
        for (mode, corner), (liberty_path, timer_path) in views.items():
            failures += compare(mode, corner, liberty_path, timer_path, arguments.cell, set(arguments.untimed))
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 2
    for line in failures:
        print(line)
    print(f"views-check: {'FAIL' if failures else 'PASS'}, {len(failures)} arcs or ports over {LIMIT:.0%}, unmatched or untimed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
