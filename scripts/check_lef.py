#!/usr/bin/env python3

import argparse
import sys

FREE_LAYERS = ("TopMetal2", "TopVia2")
SUPPLY_USES = ("POWER", "GROUND")
AREA_TOLERANCE = 0.0005                # um2, the cell LEF gives four decimals
FAULT_SHIFT = 0.42                     # one Metal3 track along the edge

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "FIXEDMASK",
                    "PROPERTY", "DENSITY"}
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.antenna = {}              # keyword: [(value, layer)]
        self.shapes = []               # (layer, x0, y0, x1, y1) in nanometres


def nanometres(word):
    return round(float(word) * 1000)


def statements(text):
    """Words of each statement with its line number. A block line (PIN, PORT, END and the like)
    stands alone, and any other statement runs to its semicolon."""
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not statement and words[0] in BLOCK_WORDS:
            yield number, words
            continue
        statement += words
        if statement[-1] == ";":
            yield number, statement[:-1]
            statement = []
    if statement:
        raise LefError(f"unterminated statement at the end: {' '.join(statement)}")


def read_shapes(stream, owner):
    """LAYER and RECT statements up to END; every other shape kind is refused."""
    shapes = []
    layer = None
    for number, words in stream:
        if words == ["END"]:
            return shapes
        if words[0] == "END":
            raise LefError(f"line {number}: {' '.join(words)} inside {owner}")
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if layer is None or len(values) != 4:
                raise LefError(f"line {number}: RECT without a layer or four values in {owner}")
            x0, y0, x1, y1 = map(nanometres, values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "CLASS":
            continue
        else:
            raise LefError(f"line {number}: {words[0]} in {owner} is not read by this check")
    raise LefError(f"{owner} has no END")


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(str(error))
    stream = statements(text)
    macro = None
    size = None
    pins = {}
    obstructions = []
    for number, words in stream:
        head = words[0]
        if head in TOP_STATEMENTS:
            continue
        if head == "UNITS":
            for _, inner in stream:
                if inner[:2] == ["END", "UNITS"]:
                    break
            continue
        if words == ["END", "LIBRARY"]:
            break
        if head != "MACRO":
            raise LefError(f"line {number}: {head} is not read by this check")
        if macro is not None:
            raise LefError(f"line {number}: a second MACRO {words[1]}")
        macro = words[1]
        for number, words in stream:
            head = words[0]
            if words == ["END", macro]:
                break
            if head == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif head in MACRO_STATEMENTS:
                continue
            elif head == "OBS":
                obstructions += read_shapes(stream, "OBS")
            elif head == "PIN":
                pin = Pin(words[1])
                pins[pin.name] = pin
                model = "OXIDE1"
                for number, words in stream:
                    head = words[0]
                    if words == ["END", pin.name]:
                        break
                    if head == "DIRECTION":
                        pin.direction = words[1]
                    elif head == "USE":
                        pin.use = words[1]
                    elif head == "PORT":
                        pin.shapes += read_shapes(stream, f"PIN {pin.name}")
                    elif head == "ANTENNAMODEL":
                        model = words[1]
                    elif head.startswith("ANTENNA"):
                        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                        # Only the first oxide model is compared; the kit has no other.
                        if model == "OXIDE1" or not head.endswith("GATEAREA"):
                            pin.antenna.setdefault(head, []).append((float(words[1]), layer))
                    elif head in PIN_STATEMENTS:
                        continue
                    else:
                        raise LefError(f"line {number}: {head} in PIN {pin.name} is not read by this check")
                else:
                    raise LefError(f"PIN {pin.name} has no END")
            else:
                raise LefError(f"line {number}: {head} in MACRO {macro} is not read by this check")
        else:
            raise LefError(f"MACRO {macro} has no END")
    if macro is None or size is None or not pins:
        raise LefError("no MACRO with a SIZE and pins")
    return macro, size, pins, obstructions


def read_table(path):
    """Gate and diffusion area of each signal pin, summed over its net in the database."""
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise LefError(f"{path}:{number}: not a table line: {line}")
        table[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not table:
        raise LefError(f"{path} has no pins")
    return table


# ANTENNA FIGURES
# The abstract writes each area per layer, cumulative from the lowest layer, so the largest value
# is the pin's whole figure.
def check_antenna(pins, table):
    failures = []
    signals = [pin for pin in pins.values() if pin.use not in SUPPLY_USES]
    for pin in signals:
        gate = max((value for value, _ in pin.antenna.get("ANTENNAGATEAREA", [])), default=None)
        diff = max((value for value, _ in pin.antenna.get("ANTENNADIFFAREA", [])), default=None)
        missing = set()
        if pin.direction in ("INPUT", "INOUT") and not gate:
            failures.append(f"antenna {pin.name}: {pin.direction.lower()} without ANTENNAGATEAREA")
            missing.add("ANTENNAGATEAREA")
        if pin.direction in ("OUTPUT", "INOUT") and not diff:
            failures.append(f"antenna {pin.name}: {pin.direction.lower()} without ANTENNADIFFAREA")
            missing.add("ANTENNADIFFAREA")
        if "ANTENNAPARTIALMETALAREA" not in pin.antenna:
            failures.append(f"antenna {pin.name}: no ANTENNAPARTIALMETALAREA")
        if table is None:
            continue
        if pin.name not in table:
            failures.append(f"antenna {pin.name}: not in the table of the layout")
            continue
        _, layout_gate, layout_diff = table[pin.name]
        for keyword, value, expected in (("ANTENNAGATEAREA", gate, layout_gate),
                                         ("ANTENNADIFFAREA", diff, layout_diff)):
            if keyword not in missing and abs((value or 0.0) - expected) > AREA_TOLERANCE:
                failures.append(f"antenna {pin.name}: {keyword} {value or 0.0:.4f} in the LEF, "
                                f"{expected:.4f} on its net in the layout")
    if table is not None:
        names = {pin.name for pin in signals}
        failures += [f"antenna {name}: in the layout but not a signal pin of the LEF"
                     for name in sorted(set(table) - names)]
    return failures


# FEED PINS
# Abutted copies join feed_out of one to feed_in of the next, so every pair must match in layer,
# offset along the edge, width and depth, on opposite edges.
def check_feed(pins, size):
    failures = []
    width = size[0]
    inputs = {name[len("feed_in_"):]: pin for name, pin in pins.items() if name.startswith("feed_in_")}
    outputs = {name[len("feed_out_"):]: pin for name, pin in pins.items() if name.startswith("feed_out_")}
    if not inputs:
        failures.append("feed: no feed_in_ pins")
    for suffix in sorted(set(inputs) | set(outputs)):
        if suffix not in outputs:
            failures.append(f"feed feed_in_{suffix}: no feed_out_{suffix}")
            continue
        if suffix not in inputs:
            failures.append(f"feed feed_out_{suffix}: no feed_in_{suffix}")
            continue
        west, east = inputs[suffix], outputs[suffix]
        if len(west.shapes) != 1 or len(east.shapes) != 1:
            failures.append(f"feed {east.name}: {len(west.shapes)} and {len(east.shapes)} shapes, one each expected")
            continue
        west_layer, wx0, wy0, wx1, wy1 = west.shapes[0]
        east_layer, ex0, ey0, ex1, ey1 = east.shapes[0]
        if wx0 != 0:
            failures.append(f"feed {west.name}: not on the west edge (x {wx0 / 1000})")
        if ex1 != width:
            failures.append(f"feed {east.name}: not on the east edge (x {ex1 / 1000})")
        if west_layer != east_layer:
            failures.append(f"feed {east.name}: on {east_layer}, {west.name} on {west_layer}")
        if (ey0, ey1) != (wy0, wy1):
            failures.append(f"feed {east.name}: y {ey0 / 1000} to {ey1 / 1000}, "
                            f"{west.name} y {wy0 / 1000} to {wy1 / 1000}")
        if ex1 - ex0 != wx1 - wx0:
            failures.append(f"feed {east.name}: {(ex1 - ex0) / 1000} um deep, {west.name} {(wx1 - wx0) / 1000} um")
    return failures


def check_free_layers(pins, obstructions):
    failures = []
    for pin in pins.values():
        for layer in sorted({shape[0] for shape in pin.shapes} & set(FREE_LAYERS)):
            failures.append(f"topmetal2 {pin.name}: pin shape on {layer}")
    for layer in sorted({shape[0] for shape in obstructions} & set(FREE_LAYERS)):
        failures.append(f"topmetal2 OBS: obstruction on {layer}")
    return failures


# BROKEN COPIES
def write_fault(text, kind, pin, path):
    lines = text.splitlines(keepends=True)
    inside = False
    changed = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        if kind == "antenna" and inside and words and words[0].startswith("ANTENNA"):
            changed += 1
            continue
        if kind == "feed" and inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            line = f"        RECT  {x0:g} {y0 + FAULT_SHIFT:g} {x1:g} {y1 + FAULT_SHIFT:g} ;\n"
            changed += 1
        if kind == "topmetal2" and words == ["OBS"]:
            out.append(line)
            line = "    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n"
            changed += 1
        out.append(line)
    if not changed:
        raise LefError(f"no line of {pin if kind != 'topmetal2' else 'OBS'} to change for the {kind} fault")
    open(path, "w").write("".join(out))
    print(f"{kind} fault: {changed} lines changed in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--antenna", help="table of gate and diffusion area per pin from the layout")
    parser.add_argument("--fault", choices=("antenna", "feed", "topmetal2"), help="write a broken copy")
    parser.add_argument("--pin", help="pin that the broken copy changes")
    parser.add_argument("--out", help="path of the broken copy")
    args = parser.parse_args()
    if args.fault and (not args.out or (args.fault != "topmetal2" and not args.pin)):
        parser.error("--fault needs --out, and --pin unless it is topmetal2")

    try:
        if args.fault:
            write_fault(open(args.lef).read(), args.fault, args.pin, args.out)
            return 0
        macro, size, pins, obstructions = read_lef(args.lef)
        table = read_table(args.antenna) if args.antenna else None
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.lef}: {error}")
        return 2

    signals = [pin for pin in pins.values() if pin.use not in SUPPLY_USES]
    gates = sorted((max(value for value, _ in pin.antenna["ANTENNAGATEAREA"]), pin.name)
                   for pin in signals if pin.antenna.get("ANTENNAGATEAREA"))
    diffs = sorted((max(value for value, _ in pin.antenna["ANTENNADIFFAREA"]), pin.name)
                   for pin in signals if pin.antenna.get("ANTENNADIFFAREA"))
    print(f"{macro}: {size[0] / 1000} by {size[1] / 1000} um, {len(signals)} signal pins, "
          f"{len(pins) - len(signals)} supply pins")
    if gates:
        print(f"gate area: {len(gates)} pins, {gates[0][0]:.4f} um2 ({gates[0][1]}) "
              f"to {gates[-1][0]:.4f} um2 ({gates[-1][1]})")
    if diffs:
        print(f"diffusion area: {len(diffs)} pins, {diffs[0][0]:.4f} um2 ({diffs[0][1]}) "
              f"to {diffs[-1][0]:.4f} um2 ({diffs[-1][1]})")
    diodes = [pin.name for pin in signals if pin.direction == "INPUT" and pin.antenna.get("ANTENNADIFFAREA")]
    print(f"inputs with a diode: {len(diodes)}{' (' + ' '.join(diodes) + ')' if diodes else ''}")
    print(f"feed pairs: {sum(1 for name in pins if name.startswith('feed_out_') and name.replace('out', 'in', 1) in pins)}")

    failures = check_antenna(pins, table) + check_feed(pins, size) + check_free_layers(pins, obstructions)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {args.lef}: antenna figures{' against the layout' if table else ''}, feed pins, TopMetal2 free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
