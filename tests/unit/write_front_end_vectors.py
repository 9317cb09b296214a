#!/usr/bin/env python3
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from cas_arith import register_from_value, to_unsigned  # noqa: E402
from cas_model import Configuration, detect, interpolate, output_pass, rotate, run_burst  # noqa: E402
from cas_signal import make_burst  # noqa: E402

MAX_STEP = 2560     # 1.25 samples, the largest change of position between symbols
WORDS = 256
SYMBOLS = 512


# BURST CONTENTS

def random_samples(generator, count, style):
    if style == "extreme":
        return [(generator.choice((-128, 127)), generator.choice((-128, 127))) for _ in range(2 * count)]
    if style == "signal":
        _, samples = make_burst(count, generator.randrange(1 << 30), timing=generator.uniform(-0.5, 0.5),
                                phase=generator.random(), frequency=generator.uniform(-0.002, 0.002),
                                amplitude=generator.choice((40.0, 64.0, 100.0)), noise=3.0)
        return samples
    return [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(2 * count)]


def buffer_words(generator, samples):
    """The buffer as the iteration sees it: samples past the burst hold stale data."""
    words = [generator.getrandbits(64) for _ in range(WORDS)]
    for word in range((len(samples) + 3) // 4):
        value = words[word]
        for slot in range(4):
            index = 4 * word + slot
            if index < len(samples):
                sample = (to_unsigned(samples[index][1], 8) << 8) | to_unsigned(samples[index][0], 8)
                value &= ~(0xFFFF << (16 * slot))
                value |= sample << (16 * slot)
        words[word] = value
    return words


def special_phase(generator):
    if generator.random() < 0.5:
        return generator.getrandbits(16)
    quarter = generator.randrange(4) << 14
    return (quarter + generator.choice((-33, -32, -31, -1, 0, 1, 31, 32, 33))) & 0xFFFF


def special_position(generator, position):
    """A position near the last one, now and then with an extreme fraction or at the range ends."""
    step = generator.randint(-MAX_STEP, MAX_STEP)
    choice = generator.random()
    if choice < 0.1:
        step = generator.choice((-MAX_STEP, MAX_STEP))
    target = max(-32768, min(32767, position + step))
    if choice > 0.8:
        whole = target & ~2047
        candidate = whole + generator.choice((0, 1, 1023, 1024, 2046, 2047))
        if abs(candidate - position) <= MAX_STEP and -32768 <= candidate <= 32767:
            target = candidate
    return target


# FORWARD PASS CASES

def forward_case(generator, count, style, start, walk, cut=-1):
    samples = random_samples(generator, count, style)
    words = buffer_words(generator, samples)
    iteration = generator.choice((0, 0, 1, 2, 3))
    llrs = [(generator.randint(-32, 31), generator.randint(-32, 31)) for _ in range(count)]
    if generator.random() < 0.3:
        llrs[generator.randrange(count)] = (-32, 31)
    position = start
    prime = position
    lines = ["%d %d %d %d %d" % (count, iteration, prime, count, cut)]
    lines += ["%016x" % word for word in words]
    lines += ["%03x" % ((to_unsigned(q, 6) << 6) | to_unsigned(i, 6)) for i, q in llrs]
    for symbol in range(count):
        if symbol > 0 or generator.random() < 0.5:
            following = walk(generator, position)
            assert abs(following - position) <= MAX_STEP
            position = following
        phase = special_phase(generator)
        value, slope = interpolate(samples, symbol, position)
        rotated_value = rotate(value, phase)
        rotated_slope = rotate(slope, phase)
        pair = None if iteration == 0 else llrs[symbol]
        timing_error, phase_error = detect(rotated_value, rotated_slope, pair)
        gap = 10 if generator.random() < 0.7 else generator.randint(11, 20)
        fields = (symbol, position, phase) + slope + value + rotated_slope + rotated_value
        fields += (timing_error, phase_error, gap)
        lines.append(" ".join(str(field) for field in fields))
    return lines


def walk_random(generator, position):
    return special_position(generator, position)


def walk_low(generator, position):
    return max(-32768, min(-30000, position + generator.randint(-MAX_STEP, MAX_STEP)))


def walk_high(generator, position):
    return min(32767, max(30000, position + generator.randint(-MAX_STEP, MAX_STEP)))


def forward_cases(generator):
    cases = []
    cases.append(forward_case(generator, SYMBOLS, "signal", 0, walk_random))
    cases.append(forward_case(generator, SYMBOLS - 1, "random", 31000, walk_high))
    cases.append(forward_case(generator, 2, "extreme", -32768, walk_low))
    cases.append(forward_case(generator, 3, "extreme", 32767, walk_high))
    for _ in range(40):
        count = generator.randint(2, 48)
        style = generator.choice(("random", "extreme", "signal"))
        start = generator.randint(-32768, 32767)
        walk = generator.choice((walk_random, walk_random, walk_low, walk_high))
        if walk is walk_low:
            start = generator.randint(-32768, -30000)
        if walk is walk_high:
            start = generator.randint(30000, 32767)
        cases.append(forward_case(generator, count, style, start, walk))
    # A soft reset two cycles after a predict, then a whole burst from its prime
    cases.append(forward_case(generator, 20, "random", 0, walk_random, cut=9))
    cases.append(forward_case(generator, 20, "random", 0, walk_random))
    return cases


# OUTPUT PASS CASES
# Ready modes: 0 always ready, 1 ready half the time, 2 ready one cycle in five.

def configuration():
    registers = {
        "PT00": register_from_value(2.0 ** -4), "PT11": register_from_value(2.0 ** -20),
        "PP00": register_from_value(2.0 ** -6), "PP11": register_from_value(2.0 ** -24),
        "QT0": register_from_value(2.0 ** -20), "QT1": register_from_value(2.0 ** -34),
        "QP0": register_from_value(2.0 ** -20), "QP1": register_from_value(2.0 ** -34),
        "RT": register_from_value(2.0 ** -2), "RP": register_from_value(2.0 ** -6),
        "TAU_PRIOR": 0, "THETA_PRIOR": 0,
    }
    return Configuration(registers)


def means_word(mean):
    position, rate, phase, frequency = mean
    return (to_unsigned(frequency, 16) << 48) | (to_unsigned(phase, 16) << 32) \
        | (to_unsigned(rate, 16) << 16) | to_unsigned(position, 16)


def pass_case(generator, samples, smoothed, iteration, ready, cut):
    count = len(smoothed)
    words = buffer_words(generator, samples)
    means = [generator.getrandbits(64) for _ in range(SYMBOLS)]
    for symbol, mean in enumerate(smoothed):
        means[symbol] = means_word(mean)
    expected = output_pass(samples, smoothed, iteration)
    lines = ["%d %d %d %d" % (count, iteration, ready, cut)]
    lines += ["%016x" % word for word in words]
    lines += ["%016x" % word for word in means]
    lines += ["%06x" % word for word in expected]
    return lines


def random_means(generator, count):
    smoothed = []
    for symbol in range(count):
        if generator.random() < 0.2:
            position = generator.choice((-32768, 32767, -2048, 2047, 0, 1, -1))
        else:
            position = generator.randint(-32768, 32767)
        smoothed.append((position, generator.randint(-32768, 32767), special_phase(generator) - 32768,
                         generator.randint(-32768, 32767)))
    return smoothed


def pass_cases(generator):
    cases = []
    count = SYMBOLS
    _, samples = make_burst(count, 7, timing=0.4, rate=0.0004, phase=0.3, frequency=0.0007, amplitude=64.0, noise=2.0)
    traces = []
    run_burst(samples, count, configuration(), traces=traces)
    for trace in traces:
        ready = 0 if trace["iteration"] % 2 == 0 else 1
        cases.append(pass_case(generator, samples, trace["smoothed"], trace["iteration"], ready, -1))
    count = 37
    _, samples = make_burst(count, 11, timing=-0.7, phase=0.8, frequency=-0.001, amplitude=90.0, noise=4.0)
    traces = []
    run_burst(samples, count, configuration(), traces=traces)
    cases.append(pass_case(generator, samples, traces[1]["smoothed"], 1, 2, -1))
    for index in range(12):
        count = generator.randint(2, 60)
        samples = random_samples(generator, count, generator.choice(("random", "extreme")))
        ready = index % 3
        cut = generator.randint(5, 2 * count) if index in (3, 8) else -1
        cases.append(pass_case(generator, samples, random_means(generator, count), generator.randrange(4), ready, cut))
    count = SYMBOLS - 1
    samples = random_samples(generator, count, "random")
    cases.append(pass_case(generator, samples, random_means(generator, count), 3, 1, -1))
    return cases


def write(path, cases):
    with open(path, "w") as handle:
        handle.write("%d\n" % len(cases))
        for lines in cases:
            handle.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "forward.txt"), forward_cases(generator))
    write(os.path.join(folder, "output_pass.txt"), pass_cases(generator))


if __name__ == "__main__":
    main()
