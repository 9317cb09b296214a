#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

from cas_arith import register_from_value, to_unsigned
from cas_model import REGISTER_ADDRESS, capture_bursts, run_block
from cas_signal import make_burst, feed_words

# REGISTER SETTINGS
# Variances in samples squared and turns squared; a prior of zero position and phase.

NOMINAL = {
    "PT00": 0.5, "PT11": 1e-6, "PP00": 0.02, "PP11": 1e-6,
    "QT0": 1e-7, "QT1": 1e-12, "QP0": 1e-6, "QP1": 1e-11,
    "RT": 0.05, "RP": 0.002,
}

# The covariance case of the design review: R = 0.2 rad2, prior 1.8 rad and 0.01 rad a symbol,
# Q = diag(1e-6, 1e-10) rad2, converted to turns.
TURN2 = (2.0 * math.pi) ** 2
WIDE_PHASE = {
    "PP00": 1.8 ** 2 / TURN2, "PP11": 0.01 ** 2 / TURN2,
    "QP0": 1e-6 / TURN2, "QP1": 1e-10 / TURN2, "RP": 0.2 / TURN2,
}


def register_lines(carrier, variances, priors=None):
    words = {name: register_from_value(value) for name, value in variances.items()}
    for name, value in (priors or {}).items():
        words[name] = to_unsigned(value, 16)
    words["CARRIER"] = carrier
    words["LLR_TIMEOUT"] = 0x0100
    order = [name for name in words if name not in ("CARRIER",)] + ["CARRIER"]
    lines = [(REGISTER_ADDRESS[name], words[name]) for name in order]
    lines.append((REGISTER_ADDRESS["CONTROL"], 1))
    return lines, words


def lead_in(carrier):
    """A two-word burst that the copy skips, since it waits for a last word after capture is enabled."""
    return [(carrier << 32), (carrier << 32) | (1 << 35)]


def burst_words(count, seed, carrier, **impairments):
    _, samples = make_burst(count, seed, **impairments)
    return feed_words(samples, carrier, count)


def interleave(streams, seed):
    """Merges word lists of several carriers, keeping each list's order."""
    generator = random.Random(seed)
    positions = [0] * len(streams)
    merged = []
    while any(positions[index] < len(stream) for index, stream in enumerate(streams)):
        choices = [index for index, stream in enumerate(streams) if positions[index] < len(stream)]
        index = generator.choice(choices)
        merged.append(streams[index][positions[index]])
        positions[index] += 1
    return merged

# CASES


def case_workload():
    carrier = 0
    words = lead_in(carrier)
    words += burst_words(512, 11, carrier, timing=0.3, rate=0.0002, phase=0.05, frequency=0.0003, noise=4.0)
    words += burst_words(512, 12, carrier, timing=-0.2, rate=-0.0001, phase=-0.1, frequency=-0.0002, noise=6.0)
    return carrier, NOMINAL, None, words


def case_stalls():
    carrier = 2
    own = lead_in(carrier)
    own += burst_words(40, 21, carrier, timing=0.1, phase=0.02, noise=3.0)
    own += burst_words(17, 22, carrier, timing=-0.3, phase=-0.03, frequency=0.0002, noise=3.0)
    own += burst_words(64, 23, carrier, rate=0.0003, noise=5.0)
    others = [burst_words(30, 24, 1, noise=2.0) + burst_words(50, 25, 1), burst_words(70, 26, 5)]
    return carrier, NOMINAL, None, interleave([own] + others, 27)


def case_carriers():
    carrier = 5
    own = lead_in(carrier)
    own += burst_words(2, 31, carrier, noise=1.0)
    own += burst_words(33, 32, carrier, timing=0.2, phase=0.04, noise=3.0)
    own += burst_words(513, 33, carrier, noise=3.0)
    own += [(carrier << 32) | (1 << 35)]
    own += burst_words(100, 34, carrier, timing=-0.1, frequency=-0.0003, noise=4.0)
    others = [burst_words(20, 40 + index, index, noise=2.0) for index in range(8) if index != carrier]
    return carrier, NOMINAL, None, interleave([own] + others, 35)


def case_dr1():
    carrier = 1
    words = lead_in(carrier)
    words += burst_words(256, 41, carrier, phase=0.49, frequency=0.002 / (2 * math.pi), noise=3.0)
    return carrier, NOMINAL, {"THETA_PRIOR": int(0.49 * 65536)}, words


def case_dr1_negative():
    carrier = 1
    words = lead_in(carrier)
    words += burst_words(256, 42, carrier, phase=-0.49, frequency=-0.002 / (2 * math.pi), noise=3.0)
    return carrier, NOMINAL, {"THETA_PRIOR": int(-0.49 * 65536)}, words


def case_dr2():
    carrier = 3
    variances = dict(NOMINAL)
    variances.update(WIDE_PHASE)
    words = lead_in(carrier)
    words += burst_words(256, 51, carrier, phase=0.1, frequency=0.01 / (2 * math.pi), noise=5.0)
    return carrier, variances, None, words


# No measurement noise and no process noise on the phase. The phase covariance collapses after the
# first symbol, and the next update takes the frequency variance to within a mantissa step of zero.
def case_noiseless_phase():
    carrier = 6
    variances = dict(NOMINAL)
    variances.update({"RP": 0.0, "QP0": 0.0, "PP11": 1033 * 2.0 ** -31})
    words = lead_in(carrier)
    words += burst_words(40, 81, carrier, phase=0.03, frequency=0.0002, noise=3.0)
    words += burst_words(24, 82, carrier, timing=0.1, phase=-0.02, noise=3.0)
    return carrier, variances, None, words


def case_small():
    carrier = 4
    own = lead_in(carrier)
    for index, count in enumerate((8, 9, 12, 8, 10, 16)):
        own += burst_words(count, 60 + index, carrier, timing=0.05 * index, phase=0.01 * index, noise=2.0)
    others = [burst_words(25, 70, 0), burst_words(25, 71, 6)]
    return carrier, NOMINAL, None, interleave([own] + others, 72)


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "carriers": case_carriers,
    "dr1": case_dr1,
    "dr1_negative": case_dr1_negative,
    "dr2": case_dr2,
    "noiseless_phase": case_noiseless_phase,
    "small": case_small,
}


HEADER = "// generated by model/gen_cases.py from the reference model; do not edit\n"


def write_case(folder, name, builder):
    carrier, variances, priors, words = builder()
    lines, registers = register_lines(carrier, variances, priors)
    expected = run_block(words, registers)
    lengths = [len(burst) for burst in capture_bursts(words, carrier)]
    with open(os.path.join(folder, name + ".regs"), "w") as handle:
        handle.write(HEADER)
        for address, data in lines:
            handle.write("%02x %04x\n" % (address, data))
    with open(os.path.join(folder, name + ".feed"), "w") as handle:
        handle.write(HEADER)
        for word in words:
            handle.write("%09x\n" % word)
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write(HEADER)
        for word in expected:
            handle.write("%06x\n" % word)
    with open(os.path.join(folder, name + ".lengths"), "w") as handle:
        handle.write(HEADER)
        for length in lengths:
            handle.write("%03x\n" % length)
    return len(words), len(expected), lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, builder in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        feed, expected, lengths = write_case(arguments.out, name, builder)
        print("%-14s feed %5d words, expect %5d words, bursts %s" % (name, feed, expected, lengths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
