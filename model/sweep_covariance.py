#!/usr/bin/env python3
import argparse
import itertools
import random
import sys

from cas_arith import register_from_value, float_value, load_diagonal, load_offdiagonal, ZERO
from cas_program import forward_program, backward_program, execute
from cas_model import Configuration
from cas_arith import store_diagonal, store_offdiagonal

# PROGRAMMABLE RANGES (powers of two, both ends included)
# Timing in samples and samples per symbol, phase in turns and turns per symbol.

RANGES = {
    "timing": {"p00": (-12, 4), "p11": (-30, -10), "q0": (-36, -10), "q1": (-44, -20), "r": (-10, 2)},
    "phase": {"p00": (-16, -2), "p11": (-34, -14), "q0": (-36, -10), "q1": (-44, -20), "r": (-14, -2)},
}

PREFIX = {"timing": "T", "phase": "P"}


def registers_for(track, exponents):
    prefix = PREFIX[track]
    return {
        "P" + prefix + "00": register_from_value(2.0 ** exponents["p00"]),
        "P" + prefix + "11": register_from_value(2.0 ** exponents["p11"]),
        "Q" + prefix + "0": register_from_value(2.0 ** exponents["q0"]),
        "Q" + prefix + "1": register_from_value(2.0 ** exponents["q1"]),
        "R" + prefix: register_from_value(2.0 ** exponents["r"]),
    }


def check(track, exponents, count):
    """Runs the data-free covariance recursion and the smoother gains; returns a list of faults."""
    constants = Configuration(registers_for(track, exponents)).track_constants(track)
    values = dict(constants)
    values["a"] = values["p00"]
    values["b"] = ZERO
    values["c"] = values["p11"]
    values["position"] = 0
    values["rate"] = 0
    values["error"] = 0
    stored = []
    for _ in range(count):
        execute(forward_program(track), values)
        stored.append((store_diagonal(values["af"], "p00"), store_offdiagonal(values["bf"]),
                       store_diagonal(values["cf"], "p11")))
        values["a"], values["b"], values["c"] = values["a_next"], values["b_next"], values["c_next"]
    faults = []
    for symbol, words in enumerate(stored):
        a = float_value(load_diagonal(words[0], "p00"))
        b = float_value(load_offdiagonal(words[1]))
        c = float_value(load_diagonal(words[2], "p11"))
        if not (a > 0 and c > 0 and a * c - b * b > 0):
            faults.append("symbol %d: stored covariance not positive definite (%g %g %g)" % (symbol, a, b, c))
            break
    for symbol in range(count - 1):
        words = stored[symbol]
        step = {"af": load_diagonal(words[0], "p00"), "bf": load_offdiagonal(words[1]),
                "cf": load_diagonal(words[2], "p11"), "q0": constants["q0"], "q1": constants["q1"],
                "position_f": 0, "rate_f": 0, "position_s": 0, "rate_s": 0}
        execute(backward_program(track), step)
        gain_position = 1.0 - float_value(step["g00"])
        gain_rate = 1.0 - float_value(step["g11"])
        if not (0.0 <= gain_position < 1.0 and 0.0 <= gain_rate < 1.0):
            faults.append("symbol %d: smoother gain out of [0, 1) (%g %g)" % (symbol, gain_position, gain_rate))
            break
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, default=3, help="grid points per range")
    parser.add_argument("--random", type=int, default=200, help="random settings per track")
    parser.add_argument("--count", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    failures = 0
    settings = 0
    for track, ranges in RANGES.items():
        names = sorted(ranges)
        grids = []
        for name in names:
            low, high = ranges[name]
            step = (high - low) / (arguments.points - 1)
            grids.append([round(low + step * index) for index in range(arguments.points)])
        cases = [dict(zip(names, point)) for point in itertools.product(*grids)]
        for _ in range(arguments.random):
            cases.append({name: generator.randint(*ranges[name]) for name in names})
        for exponents in cases:
            settings += 1
            faults = check(track, exponents, arguments.count)
            if faults:
                failures += 1
                print("FAIL", track, exponents, faults[0])
    print("%d settings, %d failing" % (settings, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
