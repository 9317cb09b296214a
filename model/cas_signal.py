import math
import random

# SYNTHETIC BURSTS
# QPSK at two samples a symbol, root-raised-cosine pulses (roll-off 0.35), 8-bit samples.


def pulse(time, rolloff=0.35):
    if abs(time) < 1e-9:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi
    if abs(abs(time) - 1.0 / (4.0 * rolloff)) < 1e-9:
        return (rolloff / math.sqrt(2.0)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                             + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    numerator = math.sin(math.pi * time * (1 - rolloff)) + 4 * rolloff * time * math.cos(math.pi * time * (1 + rolloff))
    denominator = math.pi * time * (1 - (4 * rolloff * time) ** 2)
    return numerator / denominator


def raised_cosine(time, rolloff=0.35):
    if abs(time) < 1e-9:
        return 1.0
    if abs(abs(time) - 1.0 / (2.0 * rolloff)) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi / (2 * rolloff)) / (math.pi / (2 * rolloff))
    return math.sin(math.pi * time) / (math.pi * time) * math.cos(math.pi * rolloff * time) / (1 - (2 * rolloff * time) ** 2)


def make_burst(count, seed, timing=0.0, rate=0.0, phase=0.0, frequency=0.0, amplitude=64.0, noise=0.0):
    """Returns (symbols, samples): symbols are (+-1, +-1); samples are 2*count (I, Q) 8-bit pairs.

    timing is in samples, rate in samples per symbol, phase in turns, frequency in turns per symbol.
    The matched filter is taken as done upstream, so the pulse is a raised cosine.
    """
    generator = random.Random(seed)
    symbols = [(generator.choice((-1, 1)), generator.choice((-1, 1))) for _ in range(count)]
    samples = []
    for index in range(2 * count):
        symbol_time = index / 2.0
        real = 0.0
        imaginary = 0.0
        nearest = int(round(symbol_time))
        for symbol in range(max(0, nearest - 8), min(count, nearest + 9)):
            offset = timing + rate * symbol
            weight = raised_cosine(symbol_time - symbol - offset / 2.0)
            real += symbols[symbol][0] * weight
            imaginary += symbols[symbol][1] * weight
        angle = 2.0 * math.pi * (phase + frequency * symbol_time)
        rotated_real = real * math.cos(angle) - imaginary * math.sin(angle)
        rotated_imaginary = real * math.sin(angle) + imaginary * math.cos(angle)
        sample_i = int(round(amplitude * rotated_real + generator.gauss(0.0, noise)))
        sample_q = int(round(amplitude * rotated_imaginary + generator.gauss(0.0, noise)))
        samples.append((max(-128, min(127, sample_i)), max(-128, min(127, sample_q))))
    return symbols, samples


def feed_words(samples, carrier, count):
    words = []
    for symbol in range(count):
        first = samples[2 * symbol]
        second = samples[2 * symbol + 1]
        word = (first[0] & 255) | ((first[1] & 255) << 8) | ((second[0] & 255) << 16) | ((second[1] & 255) << 24)
        word |= (carrier & 7) << 32
        if symbol == count - 1:
            word |= 1 << 35
        words.append(word)
    return words
