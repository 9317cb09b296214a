#!/usr/bin/env python3
"""Writes the engine's test vectors from the model: one file per arithmetic lane, and the
memory words and front-end replay of whole forward and backward passes."""
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cas_arith import fadd, fsub, fmul, frecip, xmul, rhu, sat, wrap, ZERO  # noqa: E402
from cas_arith import register_from_value, store_diagonal, store_offdiagonal  # noqa: E402
from cas_program import forward_program, execute  # noqa: E402
from cas_model import Configuration, forward_pass, backward_pass, output_pass, decoder_reply  # noqa: E402
from cas_signal import make_burst  # noqa: E402

TRACKS = ("timing", "phase")


def pack_float(value):
    mantissa, exponent = value
    return ((exponent & 255) << 16) | (mantissa & 0xFFFF)


def random_float(generator, low=1, high=255):
    if generator.random() < 0.03:
        return ZERO
    magnitude = generator.randint(16384, 32767)
    if generator.random() < 0.02:
        magnitude = 16384
    if generator.random() < 0.02:
        magnitude = 32767
    mantissa = -magnitude if generator.random() < 0.5 else magnitude
    if generator.random() < 0.01:
        mantissa = -32768
    return (mantissa, generator.randint(low, high))


def random_fixed(generator):
    choice = generator.random()
    if choice < 0.05:
        return 0
    if choice < 0.1:
        return generator.choice((32767, -32768, 1, -1))
    if choice < 0.4:
        return generator.randint(-64, 64)
    return generator.randint(-32768, 32767)


# LANES


def multiplier_vectors(generator, count):
    """Lines: a b c control expected, in hex; control as the schedule generator encodes it."""
    lines = []
    for _ in range(count):
        if generator.random() < 0.4:
            a = random_float(generator, 1, 255)
            if generator.random() < 0.7:
                b = random_float(generator, max(1, 142 - a[1] - 30) if a[1] else 1,
                                 min(255, 142 - a[1] + 140) if a[1] else 255)
            else:
                b = random_float(generator)
            expected = pack_float(fmul(a, b))
            lines.append("%06x %06x %04x %04x %06x" % (pack_float(a), pack_float(b), 0, 0, expected))
            continue
        k = random_float(generator, 90, 200)
        x = random_fixed(generator)
        shift = generator.choice((-6, -2, 0, 2, 6))
        accumulate = generator.random() < 0.6
        bits = 12 if accumulate and generator.random() < 0.3 else 16
        mode = "wrap" if accumulate and generator.random() < 0.4 else "sat"
        c = random_fixed(generator) if accumulate else 0
        product = xmul(k, x, shift, bits)
        total = c + product
        result = wrap(total, 16) if mode == "wrap" else sat(total, 16)
        control = 1 | ((shift & 15) << 1) | ((1 if bits == 12 else 0) << 5) | ((1 if mode == "wrap" else 0) << 6)
        lines.append("%06x %06x %04x %04x %06x" % (pack_float(k), x & 0xFFFF, c & 0xFFFF, control, result & 0xFFFF))
    return lines


def adder_vectors(generator, count):
    lines = []
    for _ in range(count):
        a = random_float(generator)
        spread = generator.choice((0, 1, 2, 16, 17, 20, 31, 32, 40, 250))
        if a[1]:
            low = max(1, a[1] - spread)
            high = min(255, a[1] + spread)
            b = random_float(generator, low, high)
        else:
            b = random_float(generator)
        if generator.random() < 0.1 and a[0] and b[0]:
            # nearly cancelling operands
            mantissa = -a[0] + generator.randint(-3, 3)
            if 16384 <= abs(mantissa) <= 32767:
                b = (mantissa, a[1])
        subtract = generator.random() < 0.5
        if subtract and a[0] == 0 and b[0] == -32768:
            # the model returns the mantissa 32768 here, which has no 16-bit form
            subtract = False
        expected = fsub(a, b) if subtract else fadd(a, b)
        lines.append("%06x %06x %04x %06x" % (pack_float(a), pack_float(b), 1 if subtract else 0, pack_float(expected)))
    return lines


def reciprocal_vectors(generator, count):
    lines = []
    for index in range(count):
        if index < 64:
            a = (16384 + index * 256 + generator.randint(0, 255), generator.randint(1, 255))
        else:
            a = random_float(generator)
        if generator.random() < 0.02:
            a = (generator.randint(16384, 32767), generator.choice((1, 254, 255)))
        lines.append("%06x %06x" % (pack_float(a), pack_float(frecip(a))))
    return lines


def alu_vectors(generator, count):
    """Lines: five operands, control and expected, in hex."""
    lines = []
    for _ in range(count):
        terms = generator.randint(2, 5)
        operands = [random_fixed(generator) for _ in range(terms)] + [0] * (5 - terms)
        control = 0
        total = 0
        for index in range(terms):
            negate = generator.random() < 0.4
            shift = generator.choice((0, 0, 2, 6))
            code = {0: 0, 2: 1, 6: 2}[shift]
            control |= ((1 if negate else 0) | (code << 1)) << (3 * index)
            term = rhu(operands[index], shift)
            total += -term if negate else term
        wrap_mode = generator.random() < 0.4
        control |= (1 if wrap_mode else 0) << 15
        result = wrap(total, 16) if wrap_mode else sat(total, 16)
        lines.append(" ".join("%04x" % (value & 0xFFFF) for value in operands)
                     + " %04x %04x" % (control, result & 0xFFFF))
    return lines


# PASSES


def registers_for_test():
    values = {
        "PT00": 2.0 ** -4, "PT11": 2.0 ** -20, "QT0": 2.0 ** -24, "QT1": 2.0 ** -36, "RT": 2.0 ** -3,
        "PP00": 2.0 ** -8, "PP11": 2.0 ** -24, "QP0": 2.0 ** -26, "QP1": 2.0 ** -38, "RP": 2.0 ** -8,
    }
    registers = {name: register_from_value(value) for name, value in values.items()}
    registers["TAU_PRIOR"] = 0x0180
    registers["RHO_PRIOR"] = 0x0040
    registers["THETA_PRIOR"] = 0x7D00
    registers["OMEGA_PRIOR"] = 0x0020
    return registers


def replay(count, prior, constants, errors):
    """Predicted positions of each symbol, from the forward programs run on recorded errors."""
    state = {}
    for track in TRACKS:
        values = dict(constants[track])
        values["a"], values["b"], values["c"] = values["p00"], ZERO, values["p11"]
        values["position"], values["rate"] = prior[track]
        state[track] = values
    predicts = []
    means = []
    for symbol in range(count):
        predicts.append((state["timing"]["position"], state["phase"]["position"]))
        for index, track in enumerate(TRACKS):
            state[track]["error"] = errors[symbol][index]
            execute(forward_program(track), state[track])
        means.append((state["timing"]["position_f"], state["timing"]["rate_f"],
                      state["phase"]["position_f"], state["phase"]["rate_f"]))
        for track in TRACKS:
            values = state[track]
            values["a"], values["b"], values["c"] = values["a_next"], values["b_next"], values["c_next"]
            values["position"], values["rate"] = values["position_next"], values["rate_f"]
    return predicts, means


def means_word(means):
    word = 0
    for field, value in enumerate(means):
        word |= (value & 0xFFFF) << (16 * field)
    return word


def covariance_word(covariances):
    word = 0
    for track, stored in enumerate(covariances):
        for field, value in enumerate(stored):
            word |= (value & 1023) << (30 * track + 10 * field)
    return word


def pass_vectors(count, iterations, seed):
    registers = registers_for_test()
    configuration = Configuration(registers)
    _, samples = make_burst(count, seed, timing=0.3, rate=0.0004, phase=0.47, frequency=0.0002,
                            amplitude=56.0, noise=2.0)
    prior = configuration.prior()
    llrs = None
    lines = ["%d %d" % (count, iterations)]
    order = ("TAU_PRIOR", "RHO_PRIOR", "THETA_PRIOR", "OMEGA_PRIOR", "PT00", "PT11", "PP00", "PP11",
             "QT0", "QT1", "QP0", "QP1", "RT", "RP")
    lines.append(" ".join("%04x" % registers.get(name, 0) for name in order))
    for iteration in range(iterations):
        constants = {track: configuration.track_constants(track) for track in TRACKS}
        trace = []
        means, covariances = forward_pass(samples, count, prior, constants, llrs, trace)
        errors = [(entry["timing_error"], entry["phase_error"]) for entry in trace]
        predicts, replayed = replay(count, prior, constants, errors)
        if replayed != means:
            raise SystemExit("replay of the forward pass differs from the model")
        smoothed = backward_pass(means, covariances, constants)
        for symbol in range(count):
            lines.append("%04x %04x %04x %04x %016x %016x %016x" % (
                predicts[symbol][0] & 0xFFFF, predicts[symbol][1] & 0xFFFF,
                errors[symbol][0] & 0xFFF, errors[symbol][1] & 0xFFFF,
                means_word(means[symbol]), covariance_word(covariances[symbol]),
                means_word(smoothed[symbol])))
        output = output_pass(samples, smoothed, iteration)
        llrs = decoder_reply(output)
        prior = {"timing": (smoothed[0][0], smoothed[0][1]), "phase": (smoothed[0][2], smoothed[0][3])}
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--count", type=int, default=2000, help="vectors per lane")
    parser.add_argument("--symbols", type=int, default=96)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    generator = random.Random(arguments.seed)
    files = {
        "multiplier.txt": multiplier_vectors(generator, arguments.count),
        "adder.txt": adder_vectors(generator, arguments.count),
        "reciprocal.txt": reciprocal_vectors(generator, arguments.count),
        "alu.txt": alu_vectors(generator, arguments.count),
        "pass.txt": pass_vectors(arguments.symbols, arguments.iterations, arguments.seed),
    }
    for name, lines in files.items():
        with open(os.path.join(arguments.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
