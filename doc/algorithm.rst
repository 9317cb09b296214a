Algorithm notes
===============

Each copy estimates the symbol timing and the carrier phase of a burst with
two independent two-state Kalman tracks, runs a Rauch-Tung-Striebel smoother
back over the stored trajectory, and resamples and de-rotates the burst at the
smoothed estimates. The decoder's LLRs steer the next iteration through the
detector's expected symbols. The reference model in ``model/`` is the
definition of every value: ``cas_arith.py`` holds the number formats,
``cas_program.py`` the per-symbol programs of the update engine and the
smoother, and ``cas_model.py`` the front end, the passes and the iterations.
The RTL matches it bit for bit, and these notes give the formats and rules
that the testbench needs to follow it.


Signal model
------------

The feed carries two complex samples a symbol, each with 8-bit I and Q. Symbol
n of a burst is centred nominally at sample 2n + tau, where tau is the timing
offset in samples. The offset drifts by the timing rate rho (samples a
symbol), and the carrier turns the symbols by the phase theta (turns), which
drifts by the frequency omega (turns a symbol):

::

   tau(n+1)   = tau(n) + rho
   theta(n+1) = theta(n) + omega

Each track has the state (position, rate), the transition F = [1 1; 0 1] and
the measurement H = [1 0], and its measurement is the detector's error.
The timing track holds (tau, rho) and the phase track (theta, omega). Samples
outside 0 to 2N - 1 of a burst of N symbols are taken as zero.


Rounding
--------

Arithmetic is two's complement. We write:

- rhu(x, k) = floor((x + 2\ :sup:`k-1`) / 2\ :sup:`k`) for k > 0, which drops
  k bits and rounds half up (towards plus infinity), and x 2\ :sup:`-k`
  exactly for k <= 0.
- satB(x) is x clamped to [-2\ :sup:`B-1`, 2\ :sup:`B-1` - 1].
- wrapB(x) is the low B bits of x taken as a signed number.

Every narrowing rounds half up and then saturates. Only the phase wraps, as a
binary angle of one turn (DR-1): the phase state, its prediction, the
smoother's difference and the rotator input. In the equations below, fix16
stands for sat16 on the timing track and for wrap16 on the phase track. The
rate and the frequency always saturate.

There is one deliberate exception to round half up. The stored covariance
terms round the diagonal up and the off-diagonal towards zero, as given under
Stored covariance.


Formats
-------

.. list-table:: Fixed-point quantities
   :header-rows: 1
   :widths: 30 8 44 18

   * - quantity
     - bits
     - format
     - overflow
   * - sample I, Q
     - 8
     - signed integer
     -
   * - timing position tau
     - 16
     - Q4.11 samples, LSB 2\ :sup:`-11` sample, -16 to 16 - 2\ :sup:`-11`
     - saturates
   * - timing rate rho
     - 16
     - signed, LSB 2\ :sup:`-17` sample a symbol, about +-0.25
     - saturates
   * - phase theta
     - 16
     - binary angle, LSB 2\ :sup:`-16` turn
     - wraps
   * - frequency omega
     - 16
     - signed, LSB 2\ :sup:`-18` turn a symbol, about +-0.125
     - saturates
   * - interpolator fraction mu
     - 11
     - unsigned, LSB 2\ :sup:`-11` sample
     -
   * - Farrow coefficients c1, c2, c3
     - 9, 12, 11
     - signed integers, twice the Catmull-Rom coefficients
     - exact
   * - interpolated value y and derivative y'
     - 11
     - signed, two fraction bits (y' per sample)
     - saturates
   * - cosine table
     - 12
     - signed 1.11, a quarter wave of 1024 points a turn (257 entries)
     -
   * - rotated value z and derivative z'
     - 11
     - signed, two fraction bits
     - saturates
   * - expectation e
     - 8
     - Q0.7, clipped to [-1, 1 - 2\ :sup:`-7`]
     - saturates
   * - timing error
     - 12
     - signed, one LSB taken as 2\ :sup:`-11` sample
     - saturates
   * - phase error
     - 16
     - signed, one LSB taken as 2\ :sup:`-16` turn
     - saturates
   * - output I, Q
     - 10
     - signed, one fraction bit
     - saturates

The update engine and the smoother compute covariances, gains and their
products in the engine float, and the covariance memory holds 10-bit floating
terms. Both are described further down.


Front end
---------

Interpolator
~~~~~~~~~~~~

For symbol n at the position tau, let p = 2\ :sup:`12` n + tau in units of
2\ :sup:`-11` sample. The window is x[m-1] to x[m+2] with
m = floor(p / 2\ :sup:`11`), and mu is the low 11 bits of p. The interpolator is a Catmull-Rom cubic, evaluated in Horner form on
doubled coefficients so that they are integers. Each line below is one exact
sum, and the only roundings are the ones written:

::

   c1 = x[m+1] - x[m-1]
   c2 = 2 x[m-1] - 5 x[m] + 4 x[m+1] - x[m+2]
   c3 = x[m+2] - x[m-1] + 3 x[m] - 3 x[m+1]

   t3 = 16 c3
   t2 = rhu(t3 mu, 11) + 16 c2
   t1 = rhu(t2 mu, 11) + 16 c1
   t0 = rhu(t1 mu, 11) + 32 x[m]
   d2 = 3 t3
   d1 = rhu(d2 mu, 11) + 32 c2
   d0 = rhu(d1 mu, 11) + 16 c1

   y  = sat11(rhu(t0, 3))
   y' = sat11(rhu(d0, 3))

I and Q go through the same equations separately. With u = mu / 2048, y is
four times x[m] + u c1/2 + u\ :sup:`2` c2/2 + u\ :sup:`3` c3/2, and y' is four
times its derivative in u, that is per sample.

Rotator
~~~~~~~

The rotator multiplies a pair by e\ :sup:`-j 2 pi theta`. The phase is rounded
to 1024 points a turn, and a quarter-wave table gives cosine and sine:

::

   T[i] = floor(2047 cos(2 pi i / 1024) + 0.5),  i = 0 .. 256
   a    = rhu(theta mod 2^16, 6) mod 1024
   q    = floor(a / 256),  o = a mod 256

   q = 0:  (C, S) = ( T[o],      T[256-o])
   q = 1:  (C, S) = (-T[256-o],  T[o])
   q = 2:  (C, S) = (-T[o],     -T[256-o])
   q = 3:  (C, S) = ( T[256-o], -T[o])

   z_i = sat11(rhu(y_i C + y_q S, 11))
   z_q = sat11(rhu(y_q C - y_i S, 11))

T[0] is 2047, so the rotator's gain is 2047/2048. The forward pass rotates y
and y' by the same predicted phase.

Expectation
~~~~~~~~~~~

The expected symbol of an LLR code L (6 bits, LSB 0.25) is tanh(L/8), which
is tanh(LLR/2), the mean of a +-1 symbol with that LLR. We approximate it
piecewise linearly, as the quantized-network paper does with the sigmoid of
its output neuron (Quantized Neural Networks for Online Electron Filtering in
a High-Energy Experiment, section III-A, Figure 6). The knots lie at abs(L) = 0, 8, 16, 24
and 32 and hold floor(4096 tanh(j) + 0.5) for j = 0 to 4, in Q0.12:

.. list-table:: Expectation knots
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - abs(L)
     - 0
     - 8
     - 16
     - 24
     - 32
   * - K (Q0.12)
     - 0
     - 3119
     - 3949
     - 4076
     - 4093

Between the knots the value is exact in Q0.15:

::

   s = min(floor(abs(L) / 8), 3),  r = abs(L) - 8 s
   u = 8 K[s] + (K[s+1] - K[s]) r          (negated for L < 0)
   e = sat8(rhu(u, 8))

The last line is the saturating conversion of the same paper (section III-B,
Model with post-training quantization, equation 2) at m = 0 and n = 7, with
its rounding fixed as round half up. It clips e to [-1, 1 - 2\ :sup:`-7`].
Because the rounding is not symmetric, codes -26 to -32 give -128, while every
code from 23 to 31 gives 127.

In iteration 0 there are no LLRs, and each expectation is +127 if the
corresponding part of the rotated value is zero or positive, else -127.

Detector
~~~~~~~~

With the rotated value z and derivative z' of the symbol:

::

   phase error  = sat16(rhu(e_i z_q - e_q z_i, 3))
   timing error = sat12(rhu(e_i z'_i + e_q z'_q, 5))

The Kalman step takes one LSB of the timing error as 2\ :sup:`-11` sample and
one LSB of the phase error as 2\ :sup:`-16` turn, the LSBs of the states they
correct. The detector applies no gain control, so the signal amplitude sets
the error's gain, and RT and RP are the error variances in these units.

Output pass
~~~~~~~~~~~

The output pass interpolates each symbol at its smoothed tau and rotates the
value by its smoothed theta, as above. The symbol word carries

::

   I = sat10(rhu(z_i, 1)),  Q = sat10(rhu(z_q, 1))

so one LSB of I and Q is half an input sample step, times the rotator's gain.

The decoder of the model's cases and of the testbench answers each symbol with
llr_i = sat6(rhu(I, 4)) and llr_q = sat6(rhu(Q, 4)), and marks the final pair
last.


Engine float
------------

A value is a pair (m, e) of a 16-bit two's-complement mantissa and an 8-bit
exponent, worth m 2\ :sup:`e-142`. Normalized mantissas lie in 2\ :sup:`14`
to 2\ :sup:`15` - 1 or in -2\ :sup:`15` to -2\ :sup:`14`, and e runs from 1 to
255. Zero is (0, 0). The magnitudes run from 2\ :sup:`-127` to
2\ :sup:`128`. A lane operand is 24 bits, {e, m}.

Each float operation ends by normalizing an integer v, worth
v 2\ :sup:`e-142`, in one step:

::

   k  = bitlength(abs(v)) - 15
   m  = rhu(v, k),  e' = e + k          (an exact left shift for k <= 0)
   m  = 2^15       ->  m = 2^14, e' = e' + 1
   e' > 255        ->  (+-32767, 255) by the sign of v
   e' < 1          ->  zero

Rounding half up can take a negative v to m = -2\ :sup:`15`, which is a valid
mantissa. There are no subnormals.

.. list-table:: Engine operations
   :header-rows: 1
   :widths: 16 84

   * - operation
     - result
   * - fmul a b
     - zero if either is zero, else normalize(m_a m_b, e_a + e_b - 142)
   * - fadd a b
     - if either is zero, the other. Else let a be the operand with the
       larger exponent (a itself on a tie) and d = e_a - e_b. The smaller is
       aligned to 16 bits below the larger's LSB, rhu(m_b 2\ :sup:`16`, d),
       or dropped for d >= 32, and the result is normalize(m_a
       2\ :sup:`16` + aligned, e_a - 16)
   * - fsub a b
     - fadd a (-m_b, e_b)
   * - frecip a
     - table seed and one Newton step, below. A zero or negative operand
       gives (32767, 255)
   * - xmul k x s B
     - a float gain k times a fixed value x, as a fixed value scaled by
       2\ :sup:`s`: satB(rhu(m_k x, 142 - e_k - s)), zero if k or x is zero
       or the shift is 40 or more (a shift of 31 or more already gives zero)
   * - xmac c k x s B
     - fix16(c + xmul k x s B)
   * - xadd a b s
     - fix16(a + rhu(b, s))
   * - xsub a b
     - fix16(a - b)
   * - xsum
     - fix16 of the exact sum of signed terms, each rhu(term, shift)

The reciprocal of a positive (m, e) takes its seed from a table of 128 entries
indexed by the top eight mantissa bits, and refines it once:

::

   j  = floor(m / 128)                            (128 .. 255)
   y0 = floor((2^23 + j) / (2 j + 1))             (2^29 / (128 j + 64), rounded)
   r  = rhu(2^30 - m y0, 14)
   y1 = rhu(y0 r, 15)
   1/a = normalize(y1, 255 - e)

The seeds run from 32640 (j = 128) down to 16416 (j = 255). Over every
mantissa the relative error is at most 4.7 x 10\ :sup:`-5`.

The variance registers hold RF16 words (`interface <interface.rst>`__,
Variance format). A word with E and f converts exactly to the mantissa
(1024 + f) 16 and the exponent E + 80, and E = 0 to zero.


Forward step
------------

The update engine runs this program for each track and symbol, in this order,
with the predicted covariance [a b; b c], the predicted position x and rate
v, the track's error from the detector, and the constants q0, q1 and r from
the variance registers. At symbol 0, a, b and c are PT00 (or PP00), 0 and PT11
(or PP11). The prior means
are the prior registers in iteration 0 and the smoothed means of symbol 0 of
the iteration before in iterations 1 to 3. The rate shift sr is 6 on the
timing track (rho to tau LSBs) and 2 on the phase track (omega to theta LSBs).

::

   s  = a + r          is = 1 / s
   ab = a + b          g  = r - b
   cq = c + q0         bb = b b
   t  = r ab           bg = b g
   w  = t + bg
   k0 = a is           k1 = b is
   m1 = w is           m2 = bg is          m3 = bb is
   a+ = cq + m1        b+ = c + m2
   cf = c - m3         c+ = cf + q1
   af = k0 r           bf = k1 r
   kk = k0 + k1

   base = fix16(x + rhu(v, sr))
   xf   = fix16(x + xmul(k0, error, 0, 16))
   vf   = sat16(v + xmul(k1, error, sr, 16))
   x+   = fix16(base + xmul(kk, error, 0, 12))
   v+   = vf

The means memory takes (xf, vf) of both tracks, and the covariance memory the
filtered terms af, bf and cf in the stored formats. The next symbol starts
from a+, b+, c+, x+ and v+.

This is the textbook step with K = [a b]\ :sup:`T` / s, P_f = (I - K H) P and
P+ = F P_f F\ :sup:`T` + Q, so af = a r / s, bf = b r / s and
cf = c - b\ :sup:`2` / s. The architecture's one-level form,
P_f = P - [a\ :sup:`2`, a b, b\ :sup:`2`] / s, is the same matrix. Two
choices depart from the textbook order:

- The next p00 is formed from the gain terms, a+ = c + q0 + [r (a + b) +
  b (r - b)] / s, and af as k0 r, never as a difference against R (such as
  s - r). R can exceed p00 by far more than the 16-bit mantissa spans, and
  then s rounds to R and such a difference loses p00 altogether.
- The next position is base + (k0 + k1) error rather than xf plus the
  filtered rate. Only one product and one sum then follow the error, and the
  correction saturates to 12 bits. In LSBs of 2\ :sup:`-11` sample that
  limits it to one sample, and the rate adds at most 0.25, so
  consecutive positions differ by 1.25 samples at most. The interpolator's
  sample prefetch relies on that bound. x+ is not recomputed from xf and vf,
  and the two can differ by the roundings and the clamp.


Backward step
-------------

The smoother runs from symbol N - 2 down to 0. Symbol N - 1 keeps its filtered
means. For symbol n it loads af, bf and cf from the covariance memory and xf
and vf from the means memory, and takes xs and vs, the smoothed means of
n + 1:

::

   ab = af + bf        bp = bf + cf        cp = cf + q1
   a2 = ab + bp        ap = a2 + q0
   ac = ap cp          bb = bp bp
   d  = ac - bb        id = 1 / d
   u0 = q0 id          u1 = q1 id
   g10 = u1 bp         g11 = u1 ap
   h0  = u0 cp         h1  = u0 bp
   g00 = h0 + g10      g01 = h1 + g11

   pred = fix16(xf + rhu(vf, sr))
   dt   = fix16(xs - pred)
   dr   = sat16(vs - vf)
   m00  = xmul(g00, dt, 0, 16)        m01 = xmul(g01, dr, -sr, 16)
   m10  = xmul(g10, dt, sr, 16)       m11 = xmul(g11, dr, 0, 16)
   xs'  = fix16(xf + dt - rhu(dr, sr) - m00 + m01)
   vs'  = sat16(vf + dr + m10 - m11)

(xs', vs') are the smoothed means of n, written back in place. Symbol 0's
become the prior of the next iteration.

[ap bp; bp cp] is the predicted covariance P_p = F P_f F\ :sup:`T` + Q of
n + 1, and d its determinant. The smoother gain P_f F\ :sup:`T`
P_p\ :sup:`-1` equals F\ :sup:`-1` (I - Q P_p\ :sup:`-1`), which is

::

   G = [ 1 - g00    g01 - 1 ]
       [ g10        1 - g11 ]

The program computes only the terms of Q P_p\ :sup:`-1`, which are small when
the process noise is small, and adds the identity part exactly in the fixed
sums. 1 - g00 and 1 - g11 are the smoother's diagonal gains.


Stored covariance
-----------------

Each filtered term is stored in 10 bits as a short float with a hidden one and
an exponent code k, whose bias differs per term. The covariance word holds
the three terms of each track (`update engine notes <units_engine.rst>`__).

.. list-table:: Stored covariance terms
   :header-rows: 1
   :widths: 10 26 28 36

   * - term
     - bits
     - value (engine exponent)
     - range
   * - p00
     - [9:5] k, [4:0] f
     - (32 + f) 2\ :sup:`k-26` (k + 107)
     - 2\ :sup:`-20` to 2016
   * - p11
     - [9:5] k, [4:0] f
     - (32 + f) 2\ :sup:`k-46` (k + 87)
     - 2\ :sup:`-40` to 63 x 2\ :sup:`-15`
   * - p01
     - [9:5] k, [4] sign, [3:0] f
     - +-(16 + f) 2\ :sup:`k-35` (k + 97), zero for k = 0
     - 2\ :sup:`-30` to 1.9375 in magnitude

A loaded diagonal term has the mantissa (32 + f) 2\ :sup:`9`, and a loaded
off-diagonal term +-(16 + f) 2\ :sup:`10`.

The stores do not round half up:

- A diagonal term keeps a six-bit mantissa rounded up, ceil(m / 512), with a
  carry into the exponent at 64. A term below the range, zero or negative is
  stored as the smallest value (k = 1, f = 0). A term above it is stored as
  the largest (k = 31, f = 31).
- The off-diagonal term keeps a five-bit magnitude truncated towards zero,
  floor(abs(m) / 1024), and its sign. A term below the range is stored as
  zero. A term above it is stored as the largest magnitude (k = 31, f = 15)
  with its sign.

With the diagonal never smaller and the off-diagonal never larger in
magnitude than the engine's value, the stored determinant is never smaller
than the engine's, so a positive-definite filtered covariance stays
positive definite in the memory. Only the top of a diagonal range would break
this, and the supported settings never reach it.

Round half up does not keep this. A strongly correlated covariance, such as a
timing prior of 2\ :sup:`-12` samples\ :sup:`2` against a rate variance of 2\ :sup:`-10` with R = 4, rounds by symbol
4 to p00 = 2\ :sup:`-6`, p01 = 2\ :sup:`-8` and p11 = 2\ :sup:`-10`, whose
determinant is exactly zero. With both stores rounding half up, every grid
setting of the sweep below with these three terms and q0 of 2\ :sup:`-23` or
less lost positive definiteness at that symbol, and its smoother gains fell
below -10\ :sup:`23`.

In the default sweep, only the phase track at R = 2\ :sup:`-14` with
q0 = 2\ :sup:`-36` reaches the floor of p00, from symbol 64 on, and is
rounded up to 2\ :sup:`-20`.


Covariance range
----------------

Why not fixed point
~~~~~~~~~~~~~~~~~~~

The design review's case (DR-2) is a phase track with R = 0.2 rad\
:sup:`2`, a prior of 0.01 rad a symbol on the frequency (variance 1.0 x
10\ :sup:`-4` rad\ :sup:`2`) and Q = diag(10\ :sup:`-6`, 10\ :sup:`-10`)
rad\ :sup:`2`. The model's recursion takes the filtered frequency variance
from 1.0 x 10\ :sup:`-4` at symbol 0 to 3.9 x 10\ :sup:`-8` rad\ :sup:`2` at
symbol 511, a factor of 2,578. A signed 10-bit term has 511 positive steps.
Scaled to hold the prior, its LSB is 2.0 x 10\ :sup:`-7` rad\ :sup:`2`, and the
term rounds to zero from symbol 307 on. No fixed scale serves both ends of one
burst, and the supported prior rate variances below span 20 octaves on each
track alone. A floating term with a 5-bit exponent spans 31 octaves, and
its biases place each term's range over the values it takes.

Why the engine float is wide enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supported settings are the powers of two in these ranges, both ends
included (``RANGES`` in ``model/sweep_covariance.py``). RF16 registers take
wider values, but only these ranges are shown to keep the covariance sound.
Timing terms are in samples\ :sup:`2` and (samples a symbol)\ :sup:`2`, and
phase terms in turns\ :sup:`2` and (turns a symbol)\ :sup:`2`.

.. list-table:: Supported variance ranges
   :header-rows: 1
   :widths: 16 42 42

   * - term
     - timing
     - phase
   * - p00 prior
     - 2\ :sup:`-12` to 2\ :sup:`4`
     - 2\ :sup:`-16` to 2\ :sup:`-2`
   * - p11 prior
     - 2\ :sup:`-30` to 2\ :sup:`-10`
     - 2\ :sup:`-34` to 2\ :sup:`-14`
   * - q0
     - 2\ :sup:`-36` to 2\ :sup:`-10`
     - 2\ :sup:`-36` to 2\ :sup:`-10`
   * - q1
     - 2\ :sup:`-44` to 2\ :sup:`-20`
     - 2\ :sup:`-44` to 2\ :sup:`-20`
   * - R
     - 2\ :sup:`-10` to 2\ :sup:`2`
     - 2\ :sup:`-14` to 2\ :sup:`-2`

The variances and noise terms therefore lie between 2\ :sup:`-44` and about
2\ :sup:`5`. The largest forward product, r (a + b), stays below 2\ :sup:`8`.
In the backward step the determinant d is at least det(Q) = q0 q1 >=
2\ :sup:`-80`, since P_p is Q plus a positive semidefinite term, so 1/d stays
below 2\ :sup:`80` and q0/d and q1/d below 2\ :sup:`44`. Every value that
matters thus lies between about 2\ :sup:`-88` (the square of the smallest
term) and 2\ :sup:`80`, well inside the engine's 2\ :sup:`-127` to
2\ :sup:`128`. A value that does fall below 2\ :sup:`-127` (b\ :sup:`2`
while b is near zero) is flushed to zero. It reaches the covariance only
through sums with a term at least 2\ :sup:`32` times larger, which fadd would
drop it against anyway.


Sweep
~~~~~

``model/sweep_covariance.py`` checks the stored covariance over the supported
ranges. For each setting it runs the forward covariance recursion of one track
over 512 symbols, stores and loads every filtered term in the 10-bit formats,
and runs the backward gains on the loaded terms. A setting fails if a loaded
covariance is not positive definite at some symbol, or if a smoother diagonal
gain (1 - g00 or 1 - g11) leaves [0, 1). The covariance does not depend on
the data, so the means are held at zero.

The settings are a grid over the five terms of each track (``--points`` per
range, both ends included, 243 per track at 3), plus ``--random`` settings
per track (200 by default) drawn from the same powers of two (seed 1). CI runs the default,
and ``make sweep`` runs the larger set. We ran both on commit 6b38c33:

.. list-table:: Sweep results
   :header-rows: 1
   :widths: 58 42

   * - command
     - printed (exit status 0)
   * - ``python3 model/sweep_covariance.py``
     - ``886 settings, 0 failing``
   * - ``python3 model/sweep_covariance.py --points 3 --random 300``
     - ``1086 settings, 0 failing``


Schedules
---------

The engine and the smoother run the two programs above as modulo schedules on
shared lanes. Their cycle reservation tables at ``MUL_COUNT`` 2, 3 and 4 are
in the `engine schedule <schedule.rst>`__, which the schedule generator writes
from the same program lists.
