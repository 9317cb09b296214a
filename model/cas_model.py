import math

from cas_arith import rhu, sat, wrap, to_unsigned, float_from_register, ZERO
from cas_arith import store_diagonal, store_offdiagonal, load_diagonal, load_offdiagonal
from cas_program import forward_program, backward_program, execute

# REGISTERS

REGISTER_ADDRESS = {
    "CONTROL": 0x01, "CARRIER": 0x02, "LLR_TIMEOUT": 0x03, "STATUS": 0x04,
    "TAU_PRIOR": 0x10, "RHO_PRIOR": 0x11, "THETA_PRIOR": 0x12, "OMEGA_PRIOR": 0x13,
    "PT00": 0x14, "PT11": 0x15, "PP00": 0x16, "PP11": 0x17,
    "QT0": 0x18, "QT1": 0x19, "QP0": 0x1A, "QP1": 0x1B, "RT": 0x1C, "RP": 0x1D,
}

MAX_SYMBOLS = 512
ITERATIONS = 4

# ROTATOR TABLE
# Quarter-wave cosine at 1024 points a turn, 12-bit signed (1.11), round half up.

COSINE_TABLE = [math.floor(2047.0 * math.cos(2.0 * math.pi * index / 1024.0) + 0.5) for index in range(257)]


def cosine_sine(phase):
    angle = rhu(to_unsigned(phase, 16), 6) & 1023
    quadrant = angle >> 8
    offset = angle & 255
    near = COSINE_TABLE[offset]
    far = COSINE_TABLE[256 - offset]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near

# EXPECTATION
# tanh(L / 8) for the 6-bit LLR code L, knots at |L| = 0, 8, 16, 24, 32 in Q0.12, linear between them,
# then the saturating conversion to Q0.7 clipped to [-1, 1 - 2^-7].

TANH_KNOTS = [math.floor(4096.0 * math.tanh(index) + 0.5) for index in range(5)]


def expectation(llr):
    magnitude = abs(llr)
    segment = min(magnitude >> 3, 3)
    remainder = magnitude - 8 * segment
    value = 8 * TANH_KNOTS[segment] + (TANH_KNOTS[segment + 1] - TANH_KNOTS[segment]) * remainder
    if llr < 0:
        value = -value
    return sat(rhu(value, 8), 8)


FULL_EXPECTATION = 127

# INTERPOLATOR
# Cubic Farrow (Catmull-Rom) on four samples x[m-1..m+2] at fraction mu (11 bits).
# Coefficients are doubled so that they are integers; sums in between are exact.
# Value and derivative leave as 11-bit signed with two fraction bits.


def farrow(window, mu):
    before, here, after, later = window
    c1 = after - before
    c2 = 2 * before - 5 * here + 4 * after - later
    c3 = later - before + 3 * here - 3 * after
    t3 = c3 << 4
    t2 = rhu(t3 * mu, 11) + (c2 << 4)
    t1 = rhu(t2 * mu, 11) + (c1 << 4)
    t0 = rhu(t1 * mu, 11) + (here << 5)
    d2 = 3 * t3
    d1 = rhu(d2 * mu, 11) + (c2 << 5)
    d0 = rhu(d1 * mu, 11) + (c1 << 4)
    return sat(rhu(t0, 3), 11), sat(rhu(d0, 3), 11)


def sample_window(samples, symbol, position):
    point = (symbol << 12) + position
    index = point >> 11
    mu = point & 2047
    window = []
    for offset in (-1, 0, 1, 2):
        where = index + offset
        if 0 <= where < len(samples):
            window.append(samples[where])
        else:
            window.append((0, 0))
    return window, mu


def interpolate(samples, symbol, position):
    window, mu = sample_window(samples, symbol, position)
    value_i, slope_i = farrow([sample[0] for sample in window], mu)
    value_q, slope_q = farrow([sample[1] for sample in window], mu)
    return (value_i, value_q), (slope_i, slope_q)

# ROTATOR


def rotate(value, phase):
    cosine, sine = cosine_sine(phase)
    real = value[0] * cosine + value[1] * sine
    imaginary = value[1] * cosine - value[0] * sine
    return sat(rhu(real, 11), 11), sat(rhu(imaginary, 11), 11)

# DETECTOR


def detect(value, slope, llr_pair):
    if llr_pair is None:
        expect_i = FULL_EXPECTATION if value[0] >= 0 else -FULL_EXPECTATION
        expect_q = FULL_EXPECTATION if value[1] >= 0 else -FULL_EXPECTATION
    else:
        expect_i = expectation(llr_pair[0])
        expect_q = expectation(llr_pair[1])
    phase_error = sat(rhu(expect_i * value[1] - expect_q * value[0], 3), 16)
    timing_error = sat(rhu(expect_i * slope[0] + expect_q * slope[1], 5), 12)
    return timing_error, phase_error

# CONFIGURATION


class Configuration:
    def __init__(self, registers):
        self.registers = dict(registers)

    def field(self, name):
        return self.registers.get(name, 0)

    def signed(self, name):
        return wrap(self.field(name), 16)

    def track_constants(self, track):
        prefix = "T" if track == "timing" else "P"
        return {
            "p00": float_from_register(self.field("P" + prefix + "00")),
            "p11": float_from_register(self.field("P" + prefix + "11")),
            "q0": float_from_register(self.field("Q" + prefix + "0")),
            "q1": float_from_register(self.field("Q" + prefix + "1")),
            "r": float_from_register(self.field("R" + prefix)),
        }

    def prior(self):
        return {
            "timing": (self.signed("TAU_PRIOR"), self.signed("RHO_PRIOR")),
            "phase": (self.signed("THETA_PRIOR"), self.signed("OMEGA_PRIOR")),
        }

# PASSES


def forward_pass(samples, count, prior, constants, llrs, trace=None):
    """Returns the means and covariance words written per symbol."""
    state = {}
    for track in ("timing", "phase"):
        values = dict(constants[track])
        values["a"] = values["p00"]
        values["b"] = ZERO
        values["c"] = values["p11"]
        values["position"], values["rate"] = prior[track]
        state[track] = values
    means = []
    covariances = []
    for symbol in range(count):
        value, slope = interpolate(samples, symbol, state["timing"]["position"])
        value = rotate(value, state["phase"]["position"])
        slope = rotate(slope, state["phase"]["position"])
        timing_error, phase_error = detect(value, slope, None if llrs is None else llrs[symbol])
        state["timing"]["error"] = timing_error
        state["phase"]["error"] = phase_error
        for track in ("timing", "phase"):
            execute(forward_program(track), state[track])
        timing = state["timing"]
        phase = state["phase"]
        means.append((timing["position_f"], timing["rate_f"], phase["position_f"], phase["rate_f"]))
        covariances.append(tuple(
            (store_diagonal(values["af"], "p00"), store_offdiagonal(values["bf"]), store_diagonal(values["cf"], "p11"))
            for values in (timing, phase)))
        if trace is not None:
            trace.append({"symbol": symbol, "timing_error": timing_error, "phase_error": phase_error,
                          "gains": {track: (state[track]["k0"], state[track]["k1"]) for track in state}})
        for track in ("timing", "phase"):
            values = state[track]
            values["a"], values["b"], values["c"] = values["a_next"], values["b_next"], values["c_next"]
            values["position"], values["rate"] = values["position_next"], values["rate_f"]
    return means, covariances


def backward_pass(means, covariances, constants, checks=None):
    """Smooths the means in place from symbol N-2 down to 0."""
    count = len(means)
    smoothed = list(means)
    for symbol in range(count - 2, -1, -1):
        following = smoothed[symbol + 1]
        result = []
        for index, track in enumerate(("timing", "phase")):
            stored = covariances[symbol][index]
            values = {
                "af": load_diagonal(stored[0], "p00"),
                "bf": load_offdiagonal(stored[1]),
                "cf": load_diagonal(stored[2], "p11"),
                "position_f": means[symbol][2 * index],
                "rate_f": means[symbol][2 * index + 1],
                "position_s": following[2 * index],
                "rate_s": following[2 * index + 1],
                "q0": constants[track]["q0"],
                "q1": constants[track]["q1"],
            }
            execute(backward_program(track), values)
            result.extend((values["position_s_next"], values["rate_s_next"]))
            if checks is not None:
                checks.append((symbol, track, values))
        smoothed[symbol] = tuple(result)
    return smoothed


def output_pass(samples, smoothed, iteration):
    words = []
    count = len(smoothed)
    for symbol in range(count):
        position, _, phase, _ = smoothed[symbol]
        value, _ = interpolate(samples, symbol, position)
        value = rotate(value, phase)
        real = sat(rhu(value[0], 1), 10)
        imaginary = sat(rhu(value[1], 1), 10)
        last = 1 if symbol == count - 1 else 0
        first = 1 if symbol == 0 else 0
        words.append((last << 23) | (first << 22) | (iteration << 20)
                     | (to_unsigned(imaginary, 10) << 10) | to_unsigned(real, 10))
    return words

# TEST DECODER
# Each LLR is the 10-bit output sample divided by 16, rounded half up and saturated to 6 bits.


def decoder_reply(words):
    pairs = []
    for word in words:
        real = wrap(word & 1023, 10)
        imaginary = wrap((word >> 10) & 1023, 10)
        pairs.append((sat(rhu(real, 4), 6), sat(rhu(imaginary, 4), 6)))
    return pairs

# BURST


def run_burst(samples, count, configuration, checks=None, traces=None):
    """Four iterations of one burst; returns the symbol words in output order."""
    prior = configuration.prior()
    llrs = None
    words = []
    for iteration in range(ITERATIONS):
        constants = {track: configuration.track_constants(track) for track in ("timing", "phase")}
        trace = [] if traces is not None else None
        means, covariances = forward_pass(samples, count, prior, constants, llrs, trace)
        smoothed = backward_pass(means, covariances, constants, checks)
        output = output_pass(samples, smoothed, iteration)
        words.extend(output)
        if traces is not None:
            traces.append({"iteration": iteration, "trace": trace, "smoothed": smoothed})
        llrs = decoder_reply(output)
        prior = {"timing": (smoothed[0][0], smoothed[0][1]), "phase": (smoothed[0][2], smoothed[0][3])}
    return words

# FEED CAPTURE


def unpack_samples(word):
    def signed8(value):
        return wrap(value & 255, 8)
    return [(signed8(word), signed8(word >> 8)), (signed8(word >> 16), signed8(word >> 24))]


def capture_bursts(feed_words, carrier, waiting=True):
    """Bursts of one carrier, from a boundary on; over-long and one-word bursts are dropped.

    waiting is true after the carrier is written or capture is enabled: words are then ignored
    up to and including the next last word of the carrier.
    """
    bursts = []
    current = []
    overlong = False
    for word in feed_words:
        if (word >> 32) & 7 != carrier:
            continue
        last = (word >> 35) & 1
        if waiting:
            waiting = not last
            continue
        if not overlong:
            current.append(word)
            if len(current) > MAX_SYMBOLS:
                overlong = True
                current = []
        if last:
            if not overlong and len(current) >= 2:
                bursts.append(current)
            current = []
            overlong = False
    return bursts


def run_block(feed_words, registers):
    """Symbol words for every burst the configured carrier takes, assuming no burst meets two full buffers."""
    configuration = Configuration(registers)
    carrier = configuration.field("CARRIER") & 7
    words = []
    for burst in capture_bursts(feed_words, carrier):
        samples = []
        for word in burst:
            samples.extend(unpack_samples(word))
        words.extend(run_burst(samples, len(burst), configuration))
    return words
