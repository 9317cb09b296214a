Update engine and smoother
==========================

The update engine runs the forward Kalman pass of both tracks (timing offset
and rate, phase and frequency) and the smoother runs the backward pass over
the stored trajectory. Both run the per-symbol programs of the reference model
as modulo schedules on one set of arithmetic lanes, which the engine holds and
lends to the smoother while the forward pass is idle. Every value they compute
equals the model's: the engine is ``forward_pass`` and the smoother
``backward_pass``, down to the program order of ``cas_program``. The schedules
themselves, with their reservation tables, are in the `schedule notes
<schedule.rst>`__. The general rules of the `unit interface notes
<units_io.rst>`__ hold here too (clock, reset, ``scan_en``, pulses).


Lanes
-----

The engine instantiates ``MUL_COUNT`` multipliers, three float adders, one
reciprocal and two fixed-point ALUs. Each lane registers its operand select,
so the wide operand multiplexers end in flops, and each finishes with a
registered rounding, normalizing and saturating stage whose output is
forwarded to the selects of the same cycle.

.. list-table:: Lanes
   :header-rows: 1
   :widths: 18 22 12 48

   * - lane
     - module
     - latency
     - operations
   * - multiplier
     - ``cas_float_multiplier``
     - 2
     - fmul, xmul, xmac; the 16x16 product has a stage of its own
   * - adder
     - ``cas_float_adder``
     - 2
     - fadd, fsub; align and add, then normalize
   * - reciprocal
     - ``cas_reciprocal``
     - 3
     - frecip; table seed and product, Newton product, normalize
   * - ALU
     - ``cas_fixed_alu``
     - 2
     - xadd, xsub, xsum of up to five terms

Latency counts from the cycle in which the operands are selected to the
cycle in which a reader can select the result. The error of a symbol enters
the multiply stage of lane 0 (timing) or lane 1 (phase) straight from the
front end's register, so that the next predicted position is in its register
two cycles after the error arrives.

``cas_schedule_runner`` holds what is specific to one program: the kernel
counters, the register file (one clock gate per register) and the operand
selects, all decoded from the constant tables of ``cas_schedule_pkg``. That
package is written by ``scripts/gen_schedule.py`` from the model's programs
and must not be edited by hand. Stage k of kernel pass j works on the symbol
j - k, and registers and memories are written only while that symbol belongs
to the pass.


Forward pass
------------

The sequencer pulses ``start`` with ``symbol_count`` (N, 2 to 512) and
``iteration`` set. The register fields and the smoothed state must then stay
stable until ``done``. The engine converts the variance fields from the
register float format, sets the loop values (p00, 0 and p11 for each track,
and the prior means: the prior registers in iteration 0, ``smoothed_state``
after it), raises ``prime_valid`` two cycles after ``start`` and starts its
kernel in the same cycle.

.. list-table:: Forward pass events
   :header-rows: 1
   :widths: 24 76

   * - cycle (from ``start``)
     - event
   * - 1
     - loop values loaded
   * - 2
     - ``prime_valid``, with the prior position and phase on
       ``predict_position`` and ``predict_phase``
   * - 3 + P
     - ``predict_valid`` for symbol 0; P is 7 cycles at ``MUL_COUNT`` 3 and 4
       and 9 at 2 (``FORWARD_PREDICT_TIME``)
   * - every I cycles after
     - ``predict_valid`` for the next symbol; I is the interval, 10 at
       ``MUL_COUNT`` 3 and 4 and 13 at 2
   * - predict + 8
     - ``error_valid`` from the front end, which the engine requires
       exactly then; it is used in the multiply stage of that cycle
   * - once per symbol
     - one means write and one covariance write at the symbol's address
   * - last
     - ``done``, after the last write request has been presented

``predict_position`` and ``predict_phase`` are the engine's loop registers
themselves. They hold a symbol's value from before its predict until two
cycles before the next one.

The means word is {omega, theta, rho, tau} and the covariance word
{4'b0, phase p11, p01, p00, timing p11, p01, p00}, each term in the stored
10-bit format of the model.


Backward pass
-------------

On ``start`` the smoother reads the means of symbol N - 1, which seed the
recursion, and three cycles later starts its kernel over symbols N - 2 down to
0. For each symbol it reads the means word and the covariance word and writes
the smoothed means back in place. It keeps the word written for symbol 0 on
``smoothed_state``, which the engine takes as the next iteration's prior.
The smoother drives the lanes only between its ``start`` and ``done``, and
only the sequencer keeps the two passes apart.

.. list-table:: Cycles a pass, from ``start`` to ``done`` (pass testbench)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``MUL_COUNT``
     - forward, N = 512
     - backward, N = 512
     - both
     - iteration limit
   * - 2
     - 6,698
     - 6,172
     - 12,870
     - 13,000
   * - 3
     - 5,143
     - 4,124
     - 9,267
     - 11,000
   * - 4
     - 5,143
     - 3,106
     - 8,249
     - 11,000

At ``MUL_COUNT`` 3 the two passes leave about 1,700 cycles of the 11,000 for
the output pass (two cycles a symbol) and the turnarounds. At ``MUL_COUNT`` 2
they leave 130 cycles, which cannot hold the output pass, so an iteration
takes about 13,900 cycles. The forward program has 26 products a symbol (20
float products and six products of a gain and an error) and the backward 24,
so two multipliers need at least 13 and 12 cycles a symbol whatever the
schedule.


Ports
-----

.. list-table:: ``cas_update_engine`` #(``MUL_COUNT`` = 3)
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``clear``
     - in
     - 1
     - soft reset: back to idle, requests and pulses low at the next edge
   * - ``tau_prior``, ``rho_prior``, ``theta_prior``, ``omega_prior``
     - in
     - 16
     - prior register fields
   * - ``pt00``, ``pt11``, ``pp00``, ``pp11``, ``qt0``, ``qt1``, ``qp0``,
       ``qp1``, ``rt``, ``rp``
     - in
     - 16
     - variance register fields, register float format
   * - ``start``
     - in
     - 1
     - pulse: run the forward pass
   * - ``done``
     - out
     - 1
     - pulse: the forward pass has ended
   * - ``symbol_count``
     - in
     - 10
     - N
   * - ``iteration``
     - in
     - 2
     - 0 takes the prior registers, 1 to 3 ``smoothed_state``
   * - ``smoothed_state``
     - in
     - 64
     - from the smoother, as a means word
   * - ``prime_valid``, ``predict_valid``
     - out
     - 1
     - pulses to the front end
   * - ``predict_symbol``
     - out
     - 9
     - symbol of the predict
   * - ``predict_position``, ``predict_phase``
     - out
     - 16
     - predicted tau (Q4.11 samples) and theta (turns)
   * - ``error_valid``
     - in
     - 1
     - pulse from the front end, 8 cycles after each predict
   * - ``error_timing``, ``error_phase``
     - in
     - 12, 16
     - errors, from registers of the front end
   * - ``means_enable``, ``means_write``, ``means_addr``, ``means_wdata``
     - out
     - 1, 1, 9, 64
     - request to the means memory, all zero when idle
   * - ``covariance_enable``, ``covariance_write``, ``covariance_addr``,
       ``covariance_wdata``
     - out
     - 1, 1, 9, 64
     - request to the covariance memory, all zero when idle
   * - ``lane_operand``
     - in
     - 29 x 24
     - the smoother's operand selects, ORed into the lanes'
   * - ``lane_control``
     - in
     - 10 x 16
     - the smoother's lane controls, ORed into the lanes'
   * - ``unit_result``
     - out
     - 10 x 24
     - the last stage of each lane, combinational

.. list-table:: ``cas_smoother`` #(``MUL_COUNT`` = 3)
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``clear``
     - in
     - 1
     - as for the engine
   * - ``qt0``, ``qt1``, ``qp0``, ``qp1``
     - in
     - 16
     - process noise register fields
   * - ``start``, ``done``
     - in, out
     - 1
     - pulses
   * - ``symbol_count``
     - in
     - 10
     - N
   * - ``smoothed_state``
     - out
     - 64
     - smoothed means of symbol 0, held from the write of that word
   * - ``means_enable``, ``means_write``, ``means_addr``, ``means_wdata``
     - out
     - 1, 1, 9, 64
     - request to the means memory, all zero when idle, write data zero on
       reads
   * - ``means_rdata``
     - in
     - 64
     - the means memory's capture register
   * - ``covariance_enable``, ``covariance_addr``
     - out
     - 1, 9
     - read request to the covariance memory, all zero when idle
   * - ``covariance_rdata``
     - in
     - 64
     - the covariance memory's capture register
   * - ``lane_operand``, ``lane_control``
     - out
     - 29 x 24, 10 x 16
     - to the engine; all zero outside the backward pass
   * - ``unit_result``
     - in
     - 10 x 24
     - from the engine

Ports 0 to 11 of ``lane_operand`` are the A, B and C operands of multipliers 0
to 3, ports 12 to 17 the A and B operands of the adders, port 18 the
reciprocal's operand and ports 19 to 28 the five operands of each ALU. Units 0
to 3 of ``lane_control`` and ``unit_result`` are the multipliers, 4 to 6 the
adders, 7 the reciprocal and 8 and 9 the ALUs. Lanes above ``MUL_COUNT`` are
absent and read as zero.

``unit_result`` feeds the smoother's selects in the same cycle, so the path
from a lane's last stage through the smoother's select back to a lane's
operand register is one of the longest of the engine. It is met with the two
units side by side.


Trial synthesis
---------------

We synthesized the engine alone, and the engine with the smoother, at the slow
corner (1.08 V, 125 C) with the block's clock of 8.695 ns, 0.26 ns of setup
uncertainty and 5% late derate, and the wires of the technology LEF. These are
estimates before placement and before scan insertion.

.. list-table:: Trial synthesis, slow corner
   :header-rows: 1
   :widths: 34 16 16 34

   * - design
     - cells
     - registers
     - worst slack
   * - engine, ``MUL_COUNT`` 3
     - 20,390
     - 1,756
     - met (0.03 ns)
   * - engine and smoother, ``MUL_COUNT`` 2
     - 20,502
     - 2,384
     - met (0.06 ns)
   * - engine and smoother, ``MUL_COUNT`` 3
     - 22,425
     - 2,453
     - met (0.009 ns)
   * - engine and smoother, ``MUL_COUNT`` 4
     - 25,727
     - 2,849
     - met (0.01 ns)

Synthesis spends spare time on area, so a slack near zero means met, not
marginal. The slowest stages are the adder's align-and-add stage, the
multiplier's product with the error bypass, and the forwarded results through
the smoother's selects.


Tests
-----

``tests/unit/run_engine.sh`` checks that the committed package and schedule
notes are the generator's output (the generator runs every table cycle by
cycle against the model), lints both modules at every ``MUL_COUNT``, runs each
lane against 2,000 vectors from the model's arithmetic, and runs two forward
and backward iterations of a 96-symbol burst at each ``MUL_COUNT``. The pass
testbench replays the model's errors as a front end would, with the real
memory wrappers, and compares every predict, every memory word written and the
smoothed state with the model. With ``--full`` it adds four iterations of a
512-symbol burst.
