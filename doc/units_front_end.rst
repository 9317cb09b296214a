Front-end units
===============

The front end turns a predicted timing and phase into the two errors of the
forward pass, and turns the smoothed means into symbols in the output pass. It
is four units. The interpolator and the rotator serve both passes, the
detector serves only the forward pass, and the output pass feeds the shared
pair from its own memory reads. These notes give their ports and cycle timing
so that the top can wire them. The general rules of the `unit interface notes
<units_io.rst>`__ hold here too (clock, reset, ``scan_en``, pulses).

Every value matches the reference model bit for bit. The interpolator is the
model's ``interpolate``, the rotator its ``rotate`` and ``cosine_sine``, the
detector its ``expectation`` and ``detect``, and the output pass its
``output_pass``.


Forward pass
------------

The update engine holds ``predict_symbol``, ``predict_position`` and
``predict_phase`` in registers and raises ``predict_valid`` for one cycle
(cycle t below). The errors appear exactly eight cycles later. A predict may
follow the previous one after ten cycles or more.

Before symbol 0 the engine raises ``prime_valid`` for one cycle with the prior
position on ``predict_position``, at least eight cycles before the first
predict. On the prime, and on the predict of symbol n, the interpolator reads
the three buffer words that can hold the window of the next symbol, because
consecutive positions differ by 1.25 samples at most. With
c = 2(n + 1) + floor(position / 2048), and n = -1 for the prime, the words are
floor((c - 3) / 4) to that plus 2. A word that holds no sample of the burst is
not read, and every sample outside 0 to 2N - 1 enters the window as zero.

.. list-table:: Forward pass, cycle by cycle
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - t
     - ``predict_valid``. The window of symbol n is selected from the window
       store. The buffer read of the first word for symbol n + 1 and the LLR
       read for symbol n are registered.
   * - t + 1
     - window, fraction and phase registered. Buffer read of the first word,
       LLR read of symbol n (iteration 1 to 3 only).
   * - t + 2, t + 3
     - buffer reads of the second and third word. The LLR pair arrives in
       t + 3 and its expectation is registered.
   * - t + 3 to t + 5
     - the three words enter the window store.
   * - t + 4
     - ``phase_valid`` from the interpolator, the rotator looks up its table.
   * - t + 5
     - interpolated slope pair (``pair_slope`` high).
   * - t + 6
     - interpolated value pair, rotated slope pair.
   * - t + 7
     - rotated value pair.
   * - t + 8
     - ``error_valid`` with ``error_timing`` and ``error_phase``.

The interpolator takes I and Q through one Farrow datapath, I in the first
cycle and Q in the second, so a new window may enter every second cycle. Each
Horner step is one pipeline stage, and every sum in it is exact.

.. list-table:: Interpolator stages and widths (signed bits)
   :header-rows: 1
   :widths: 14 36 50

   * - stage
     - registered values
     - rounding
   * - input
     - window (4 samples, I and Q), fraction mu, phase
     -
   * - A
     - c1 (9), c2 (12), c3 (11), x[m] (8)
     - exact
   * - B
     - t2 (17), d1 (18)
     - rhu by 2^11 of 16 c3 mu and 48 c3 mu
   * - C
     - t1 (17), slope (11)
     - rhu by 2^11 of t2 mu. The slope rounds once by 2^14 and saturates.
   * - D
     - value (11)
     - one rounding by 2^14, then saturation

A term that is a multiple of 2^11 joins the sum before the shift, so each
stage is one sum of products. Two roundings in a row (by 2^11, then by 2^3)
equal one rounding by 2^14 with both offsets added, which we use for the value
and the slope.


Output pass
-----------

The sequencer pulses ``start`` with ``symbol_count`` and ``iteration`` valid.
For each symbol n the output pass reads the smoothed means at address n, then
the one or two buffer words that hold its window from sample
2n + floor(tau / 2048) - 1, and hands the window to the interpolator. The
rotated value goes out as ``sym_out_data`` =
{last, first, iteration, Q, I}, with I and Q each sat10(rhu(z, 1)).

A symbol takes two cycles on the buffer port, so the pass reads the means
every second cycle. From the means read to the output queue a symbol takes 14
cycles and nothing in that path can stall. The pass therefore reads a symbol
only while fewer than 8 symbols are read and not yet in the output register,
which keeps the 8-word output queue from overflowing and still sustains one
symbol every two cycles. With ``sym_out_ready`` always high, a pass of N
symbols takes 2N + 17 cycles from ``start`` to ``done``.

.. list-table:: Output pass, cycle by cycle for one symbol
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - a
     - means read of symbol n
   * - a + 2
     - means word arrives, buffer addresses are formed
   * - a + 3, a + 4
     - buffer reads of the low word and, if the window crosses a word
       boundary, the high word
   * - a + 6
     - ``pass_valid`` with the window, straight from the high word's capture
       register
   * - a + 12
     - interpolated value pair
   * - a + 13
     - rotated value pair
   * - a + 14
     - word in the output queue
   * - a + 15
     - earliest ``sym_out_valid``

The output register is clocked through a clock gate whose enable is
``sym_out_ready`` itself, so the outputs change exactly at an edge where the
decoder is ready and a word is never lost or sent twice. ``sym_out_ready``
must come straight from the block's pin, with no register in between. A soft
reset opens the same gate through its test enable and drops
``sym_out_valid`` whether the decoder is ready or not.

``started`` is high in the cycle after ``start``. ``done`` is high in the
cycle after the edge at which the decoder took the word marked last. It is
the AND of two flops, so that a burst can end at the next edge. The sequencer
opens the LLR wait for iterations 0 to 2 at the decoder's transfer of symbol
0 (the word with ``first`` set) and starts the time-out on ``done``.


Ports
-----

.. list-table:: ``cas_interpolator``
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``soft_reset``
     - in
     - 1
     - ``CONTROL.SOFT_RESET``, clears the pipeline and the fetch
   * - ``symbol_count``
     - in
     - 10
     - N of the burst, held through the pass
   * - ``prime_valid``
     - in
     - 1
     - pulse from the update engine, with the prior on ``predict_position``
   * - ``predict_valid``
     - in
     - 1
     - pulse from the update engine
   * - ``predict_symbol``
     - in
     - 9
     - symbol n
   * - ``predict_position``
     - in
     - 16
     - tau, samples, Q4.11
   * - ``predict_phase``
     - in
     - 16
     - theta, binary angle
   * - ``buffer_read_enable``, ``buffer_read_addr``
     - out
     - 1, 8
     - burst buffer read request, from flops, zero when idle
   * - ``buffer_read_word``
     - in
     - 64
     - ``read_word`` of the burst buffer
   * - ``pass_valid``
     - in
     - 1
     - window from the output pass in this cycle
   * - ``pass_window``
     - in
     - 64
     - four samples, sample k at bits 16k + 15 to 16k as {Q, I}
   * - ``pass_fraction``
     - in
     - 11
     - mu, the low 11 bits of tau
   * - ``pass_phase``
     - in
     - 16
     - theta
   * - ``phase_valid``, ``phase``
     - out
     - 1, 16
     - phase for the rotator, one cycle ahead of the slope pair and two ahead
       of the value pair (combinational from flops)
   * - ``pair_valid``
     - out
     - 1
     - an I and Q pair. This and the next three outputs are combinational
       from flops.
   * - ``pair_slope``
     - out
     - 1
     - the pair is the slope, else the value
   * - ``pair_forward``
     - out
     - 1
     - the pair belongs to the forward pass, else to the output pass
   * - ``pair_i``, ``pair_q``
     - out
     - 11
     - signed, two fraction bits

.. list-table:: ``cas_rotator``
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``soft_reset``
     - in
     - 1
     -
   * - ``phase_valid``, ``phase``
     - in
     - 1, 16
     - from the interpolator. Cosine and sine are registered.
   * - ``pair_valid``, ``pair_slope``, ``pair_forward``, ``pair_i``, ``pair_q``
     - in
     - 1, 1, 1, 11, 11
     - from the interpolator
   * - ``rotated_valid``, ``rotated_slope``, ``rotated_forward``
     - out
     - 1
     - one cycle after the pair, from flops
   * - ``rotated_i``, ``rotated_q``
     - out
     - 11
     - real and imaginary part of the pair times e^(-j theta), signed

The quarter-wave table is the package ``cas_cosine_pkg``, which
``scripts/write_cosine_table.py`` writes from the model's ``COSINE_TABLE``. The
phase is rounded half up to 1024 points a turn.

.. list-table:: ``cas_detector``
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``soft_reset``
     - in
     - 1
     -
   * - ``iteration``
     - in
     - 2
     - from the sequencer, taken at each predict. In iteration 0 the
       expectation is the sign of the rotated value at 127.
   * - ``predict_valid``, ``predict_symbol``
     - in
     - 1, 9
     - from the update engine
   * - ``llr_read_enable``, ``llr_read_addr``
     - out
     - 1, 9
     - LLR store read request in t + 1, from flops, zero when idle
   * - ``llr_read_pair``
     - in
     - 12
     - ``read_pair`` of the LLR store, {llr_q, llr_i}
   * - ``rotated_valid``, ``rotated_slope``, ``rotated_forward``, ``rotated_i``,
       ``rotated_q``
     - in
     - 1, 1, 1, 11, 11
     - from the rotator. Only forward pairs are used.
   * - ``error_valid``
     - out
     - 1
     - pulse in t + 8
   * - ``error_timing``
     - out
     - 12
     - sat12(rhu(e_i s_i + e_q s_q, 5)), held until the next pulse
   * - ``error_phase``
     - out
     - 16
     - sat16(rhu(e_i v_q - e_q v_i, 3)), held until the next pulse

The expectation of an LLR code L runs linearly between knots at
|L| = 0, 8, 16, 24 and 32 (0, 3119, 3949, 4076 and 4093 in Q0.12), then is
rounded half up to Q0.7 and saturated. Note that it runs from -128 to 127,
so a negative code of the same size can give one step more than its positive
twin.

.. list-table:: ``cas_output_pass``
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``soft_reset``
     - in
     - 1
     - a soft reset ends the pass and drops ``sym_out_valid``
   * - ``start``
     - in
     - 1
     - pulse from the sequencer, ignored while a pass runs
   * - ``symbol_count``, ``iteration``
     - in
     - 10, 2
     - taken at ``start``
   * - ``started``, ``done``
     - out
     - 1
     - pulses to the sequencer, ``done`` combinational from flops
   * - ``means_read_enable``, ``means_read_addr``
     - out
     - 1, 9
     - means memory read request, from flops, zero when idle. The pass never
       writes.
   * - ``means_read_word``
     - in
     - 64
     - ``rdata`` of the means memory, two cycles after the request
   * - ``buffer_read_enable``, ``buffer_read_addr``
     - out
     - 1, 8
     - burst buffer read request, from flops, zero when idle
   * - ``buffer_read_word``
     - in
     - 64
     - ``read_word`` of the burst buffer
   * - ``pass_valid``, ``pass_window``, ``pass_fraction``, ``pass_phase``
     - out
     - 1, 64, 11, 16
     - to the interpolator. ``pass_window`` is combinational from the burst
       buffer's read word.
   * - ``rotated_valid``, ``rotated_slope``, ``rotated_forward``, ``rotated_i``,
       ``rotated_q``
     - in
     - 1, 1, 1, 11, 11
     - from the rotator. Only output-pass value pairs are used.
   * - ``sym_out_valid``, ``sym_out_data``
     - out
     - 1, 24
     - block ports, south, from flops
   * - ``sym_out_ready``
     - in
     - 1
     - block port, straight from the pin


Wiring in the top
-----------------

- The interpolator's ``phase_valid``, ``phase`` and ``pair_*`` go to the
  rotator's ports of the same names. The rotator's ``rotated_*`` go to the
  detector and to the output pass alike.
- The output pass's ``pass_*`` go to the interpolator's ``pass_*``.
- The burst buffer's ``read_enable`` and ``read_addr`` are the OR of the
  interpolator's and the output pass's requests. Both take ``read_word``.
- The means memory's request is the OR of the output pass's read with the
  update engine's and the smoother's requests (the output pass adds nothing to
  ``write`` or ``wdata``). Its ``rdata`` goes to ``means_read_word``.
- The LLR store's ``read_enable`` and ``read_addr`` are the detector's, and
  its ``read_pair`` is ``llr_read_pair``.
- ``prime_valid``, ``predict_*`` come from the update engine, which takes
  ``error_valid``, ``error_timing`` and ``error_phase``. The detector also
  takes ``predict_valid`` and ``predict_symbol``.
- ``symbol_count``, ``iteration``, ``start`` and ``done`` connect to the
  sequencer's ``symbol_count``, ``iteration``, ``output_start`` and
  ``output_done``. The sequencer's ``output_started`` is the transfer of
  symbol 0 at the ``sym_out`` port. ``soft_reset`` is
  ``CONTROL.SOFT_RESET`` for all four units.
- ``sym_out_*`` are the block's ports.


Tests
-----

``tests/unit/run_front_end.sh`` lints the four units and runs
``tb_cas_front_end``, which wires them as above with stand-in memories that
answer two cycles after the request and give noise in every other cycle.
``write_front_end_vectors.py`` writes the vectors from the model:

- 46 forward bursts of 2 to 512 symbols, with random, full-scale and
  synthetic samples, stale data past the burst, positions that walk up to
  1.25 samples a symbol and reach both ends of their range, fractions of 0 and
  2047, phases on the quadrant edges and every LLR code. The interpolator's
  pairs, the rotator's pairs and both errors are checked in the cycle in which
  they are due, and one burst is cut by a soft reset.
- 18 output passes. Five take their means from bursts run through the
  model's forward and backward passes (the four iterations of a 512-symbol
  burst and one of 37 symbols), the rest take random means. The
  decoder is always ready, ready half the time, or ready one cycle in five.
  Every word, its order, the stability of a word not yet taken, ``started``,
  ``done`` and the throughput are checked, and two passes are cut by a soft
  reset.
