# Engine programs: one step of each pass for one track, as data.
#
# Each operation is (destination, opcode, operands, parameters). Operand names are local to the
# track; the model and the schedule generator both read these lists, so the RTL schedule and the
# model compute the same values in the same order.
#
# Opcodes:
#   fadd, fsub, fmul      engine float
#   frecip                engine float reciprocal
#   xadd   a b            fixed a + rhu(b, shift), saturated or wrapped to 16 bits
#   xsub   a b            fixed a - b
#   xmac   c k x          fixed c + xmul(k, x, shift, bits)
#   xmul   k x            fixed xmul(k, x, shift)
#   xsum   terms          exact sum of signed, shifted terms, then saturate or wrap

from cas_arith import fadd, fsub, fmul, frecip, xmul, rhu, sat, wrap

# TRACKS
# The timing track holds position (samples, LSB 2^-11) and rate (samples per symbol, LSB 2^-17).
# The phase track holds phase (turns, LSB 2^-16, wraps) and frequency (turns per symbol, LSB 2^-18).

TRACKS = {
    "timing": {"rate_shift": 6, "position_mode": "sat"},
    "phase": {"rate_shift": 2, "position_mode": "wrap"},
}

# FORWARD STEP
# Loop inputs: a, b, c (predicted p00, p01, p11); position, rate predicted.
# External input: error, from the detector. Outputs stored: af, bf, cf, position_f, rate_f.
# Loop outputs: a_next, b_next, c_next, position_next, rate_next (= rate_f).
# The next prediction is formed from the gain terms directly, never as a difference against r,
# because r can exceed p00 by far more than the mantissa holds.

def forward_program(track):
    shift = TRACKS[track]["rate_shift"]
    mode = TRACKS[track]["position_mode"]
    return [
        ("s", "fadd", ("a", "r"), {}),
        ("is", "frecip", ("s",), {}),
        ("ab", "fadd", ("a", "b"), {}),
        ("g", "fsub", ("r", "b"), {}),
        ("cq", "fadd", ("c", "q0"), {}),
        ("bb", "fmul", ("b", "b"), {}),
        ("t", "fmul", ("r", "ab"), {}),
        ("v", "fmul", ("b", "g"), {}),
        ("w", "fadd", ("t", "v"), {}),
        ("k0", "fmul", ("a", "is"), {}),
        ("k1", "fmul", ("b", "is"), {}),
        ("m1", "fmul", ("w", "is"), {}),
        ("m2", "fmul", ("v", "is"), {}),
        ("m3", "fmul", ("bb", "is"), {}),
        ("a_next", "fadd", ("cq", "m1"), {}),
        ("b_next", "fadd", ("c", "m2"), {}),
        ("cf", "fsub", ("c", "m3"), {}),
        ("c_next", "fadd", ("cf", "q1"), {}),
        ("af", "fmul", ("k0", "r"), {}),
        ("bf", "fmul", ("k1", "r"), {}),
        ("kk", "fadd", ("k0", "k1"), {}),
        ("base", "xadd", ("position", "rate"), {"shift": shift, "mode": mode}),
        ("position_f", "xmac", ("position", "k0", "error"), {"shift": 0, "bits": 16, "mode": mode}),
        ("rate_f", "xmac", ("rate", "k1", "error"), {"shift": shift, "bits": 16, "mode": "sat"}),
        ("position_next", "xmac", ("base", "kk", "error"), {"shift": 0, "bits": 12, "mode": mode}),
    ]

# BACKWARD STEP
# Inputs: af, bf, cf (stored filtered covariance of symbol n), position_f, rate_f (filtered means of n),
# q0, q1, and the loop inputs position_s, rate_s (smoothed means of n + 1).
# Outputs: position_s_next, rate_s_next (smoothed means of n), and the gains for checks.

def backward_program(track):
    shift = TRACKS[track]["rate_shift"]
    mode = TRACKS[track]["position_mode"]
    return [
        ("ab", "fadd", ("af", "bf"), {}),
        ("bp", "fadd", ("bf", "cf"), {}),
        ("a2", "fadd", ("ab", "bp"), {}),
        ("ap", "fadd", ("a2", "q0"), {}),
        ("cp", "fadd", ("cf", "q1"), {}),
        ("ac", "fmul", ("ap", "cp"), {}),
        ("bb", "fmul", ("bp", "bp"), {}),
        ("d", "fsub", ("ac", "bb"), {}),
        ("id", "frecip", ("d",), {}),
        ("u0", "fmul", ("q0", "id"), {}),
        ("u1", "fmul", ("q1", "id"), {}),
        ("g10", "fmul", ("u1", "bp"), {}),
        ("g11", "fmul", ("u1", "ap"), {}),
        ("h0", "fmul", ("u0", "cp"), {}),
        ("h1", "fmul", ("u0", "bp"), {}),
        ("g00", "fadd", ("h0", "g10"), {}),
        ("g01", "fadd", ("h1", "g11"), {}),
        ("predicted", "xadd", ("position_f", "rate_f"), {"shift": shift, "mode": mode}),
        ("dt", "xsub", ("position_s", "predicted"), {"mode": mode}),
        ("dr", "xsub", ("rate_s", "rate_f"), {"mode": "sat"}),
        ("m00", "xmul", ("g00", "dt"), {"shift": 0}),
        ("m01", "xmul", ("g01", "dr"), {"shift": -shift}),
        ("m10", "xmul", ("g10", "dt"), {"shift": shift}),
        ("m11", "xmul", ("g11", "dr"), {"shift": 0}),
        ("position_s_next", "xsum", (("+", "position_f", 0), ("+", "dt", 0), ("-", "dr", shift),
                                     ("-", "m00", 0), ("+", "m01", 0)), {"mode": mode}),
        ("rate_s_next", "xsum", (("+", "rate_f", 0), ("+", "dr", 0), ("+", "m10", 0),
                                 ("-", "m11", 0)), {"mode": "sat"}),
    ]


# INTERPRETER

def _fixed(value, mode):
    return wrap(value, 16) if mode == "wrap" else sat(value, 16)


def execute(program, values):
    """Run a program on a dictionary of named values, in list order, and return the dictionary."""
    for destination, opcode, operands, parameters in program:
        if opcode == "fadd":
            result = fadd(values[operands[0]], values[operands[1]])
        elif opcode == "fsub":
            result = fsub(values[operands[0]], values[operands[1]])
        elif opcode == "fmul":
            result = fmul(values[operands[0]], values[operands[1]])
        elif opcode == "frecip":
            result = frecip(values[operands[0]])
        elif opcode == "xadd":
            result = _fixed(values[operands[0]] + rhu(values[operands[1]], parameters["shift"]), parameters["mode"])
        elif opcode == "xsub":
            result = _fixed(values[operands[0]] - values[operands[1]], parameters["mode"])
        elif opcode == "xmac":
            product = xmul(values[operands[1]], values[operands[2]], parameters["shift"], parameters["bits"])
            result = _fixed(values[operands[0]] + product, parameters["mode"])
        elif opcode == "xmul":
            result = xmul(values[operands[0]], values[operands[1]], parameters["shift"])
        elif opcode == "xsum":
            total = 0
            for sign, name, shift in operands:
                term = rhu(values[name], shift)
                total += term if sign == "+" else -term
            result = _fixed(total, parameters["mode"])
        else:
            raise ValueError("unknown opcode " + opcode)
        values[destination] = result
    return values
