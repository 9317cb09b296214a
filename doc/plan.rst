Suleja-CAS
==========

Suleja-CAS is the code-aided timing and carrier smoother of the return-link
burst demodulator. It is hardened once as an IHP SG13G2 macro at 115 MHz, and
the chip places eight copies in a row, one per return carrier. Each copy loads
a burst of up to 512 QPSK symbols from a sample feed that passes through all
eight, runs four smoothing iterations on it, and sends the corrected symbols
to the decoder after each iteration. The decoder returns two 6-bit LLRs per
symbol, which steer the next iteration.

The copy is about 37,600 cells around five SRAM macros, with three
update-engine multipliers (``MUL_COUNT`` = 3), against the hand-off sheet's
estimate of about 32,000. The top module is ``suleja_cas``, and the other
modules carry the prefix ``cas_``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - unit
     - module
     - job
   * - feed port
     - ``cas_feed_port``
     - input and copy registers, skid buffer, carrier match, packs two feed
       words into one buffer word, counts the burst length
   * - burst buffer
     - ``cas_burst_buffer``
     - owns the two 256x64 macros. The load side writes one while the
       iteration side reads the other
   * - interpolator
     - ``cas_interpolator``
     - cubic Farrow on a four-sample window, value and derivative at the
       fractional position, for the forward and output passes
   * - rotator, detector
     - ``cas_rotator``, ``cas_detector``
     - sine and cosine table, de-rotation of value and derivative,
       piecewise-linear tanh of each LLR, timing and phase errors
   * - update engine
     - ``cas_update_engine``
     - forward Kalman filter on two tracks on ``MUL_COUNT`` shared
       multipliers and one reciprocal, writes means and covariances
   * - smoother
     - ``cas_smoother``
     - backward Rauch-Tung-Striebel pass on the same multipliers, writes
       smoothed means in place
   * - output pass
     - ``cas_output_pass``
     - reads smoothed means, interpolates and de-rotates one symbol every two
       cycles, drives ``sym_out``
   * - soft-symbol store
     - ``cas_llr_store``
     - takes the decoder's LLR pairs into the 512x16
   * - sequencer, registers
     - ``cas_sequencer``, ``cas_reg_port``, ``cas_regfile``
     - burst and iteration control, LLR wait and time-out, soft reset,
       register port and its crossing, configuration and status
   * - wrappers
     - ``cas_clock_gate``, ``cas_sync``, ``cas_reset_sync``, SRAM wrappers
     - the only modules that instantiate kit cells and macros


Data flow
---------

- The feed port registers each feed word and passes it east. Words of the
  copy's carrier are packed in pairs and written to a free burst buffer.
- In the forward pass, for each symbol in order, the interpolator reads the
  sample window at the predicted timing, the rotator de-rotates it by the
  predicted phase, and the detector forms timing and phase errors against the
  expected symbol. The update engine then updates both tracks and writes the
  means to ``u_means`` and the covariances to ``u_covs``.
- The backward pass runs from symbol N-1 to 0 over the stored trajectory and
  writes the smoothed means back in place.
- The output pass reads the smoothed means, interpolates and de-rotates each
  symbol again, and sends it on ``sym_out``.
- The decoder's reply goes into ``u_llrs``, and the next forward pass reads
  it to form the expected symbols.

Phase is a binary angle of one turn wherever it appears, and its sums wrap.
Timing, rate and frequency saturate. Stored covariances are 10-bit floating
values. The algorithm notes fix the formats.


Iterations
----------

A burst runs four iterations, numbered 0 to 3. Each is a forward pass, a
backward pass and an output pass.

- Iteration 0 has no LLRs yet, so the detector takes the sign of the
  de-rotated sample at full expectation. It starts from the programmed prior.
- Iterations 1 to 3 use the expectations of the LLRs returned for the
  iteration before. Each starts from the previous smoothed state at symbol 0
  and the programmed covariance.
- After the output passes of iterations 0 to 2, the copy waits for the
  decoder's reply. The next iteration starts when the reply is complete. A
  wrong count or a time-out ends the burst early.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - instance
     - kit macro
     - size (um)
     - contents
   * - ``u_burst0``, ``u_burst1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - ping-pong burst buffers, two symbols (four samples) a word
   * - ``u_means``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - timing, rate, phase and frequency, 16 bits each
   * - ``u_covs``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - three 10-bit covariance terms per track
   * - ``u_llrs``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - two 6-bit LLRs per symbol

A 256x64 buffer holds 16,384 bits, which is 1,024 samples of 16 bits, so one
burst of 512 symbols. Each macro stands behind its wrapper, which ties the bit
masks high, the BIST inputs low and A_DLY high. Read data are valid from a
capture register two cycles after the address. An address is read only after
it was written in the same burst, and samples beyond the burst are masked to
zero, so the contents after power-up cannot reach an output.

Read setup
~~~~~~~~~~

The 512-word macros set the clock. At the slow corner the Liberty gives
6.42 ns from clock to data and the datasheet 6.48 ns. We derate the larger by
5% to 6.80 ns (derating the Liberty figure gives 6.74 ns).

- Period less setup uncertainty: 8.695 - 0.26 = 8.435 ns.
- Left after the derated read: 8.435 - 6.80 = 1.63 ns.

That 1.63 ns must cover the capture flop's setup and the short wire from the
macro pin. No logic may stand between a macro output and its capture register,
and the capture registers are placed at the macro pins. The architecture plan
(Memories) puts the result at about 1.3 ns. The macro clock pins were meant to
arrive at the early end of the skew window, which would help. The built tree
clocks them at about the time of their registers instead, one of them a
buffer earlier, since the skew limit covers the macro clock pins too
(floorplan notes, Clock tree). On the routed layout of run 11 the read path
has 1.29 ns to spare in the flow's timing (``u_means.rdata[29]``).

Write hold
~~~~~~~~~~

The slow Liberty asks 1.05 ns of hold on A_DIN and 0.97 ns on A_ADDR, while a
scan flop at the pin launches in about 0.37 ns. Each of the roughly 315 data
and address inputs therefore gets one or two delay cells, about 600 cells and
10,000 um2 in the channels, which the area budget counts. On the routed
layout of run 11, hold repair added 533 cells in all, and sign-off finds the
worst SRAM write pin with 0.236 ns to spare at the slow corner and 0.078 ns
at the fast one.


Clocks, resets and test
-----------------------

core_clk (115 MHz, 8.695 ns) clocks the datapath and the five macros. cfg_clk
(50 MHz, 20 ns) clocks only the register port front end. The two are
asynchronous. In the shift mode both run at 25 MHz.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. It also enters the other domain through a
two-flop synchronizer, where it is used only as a synchronous clear of the
register port handshake. ``core_rst_n`` is the row's reset. One copy is
restarted by its soft reset bit, which leaves the pass-through running. Each
reset is at least 100 ns long, as derived in the interface notes.

Clock gates are ``sg13g2_slgcp_1`` behind ``cas_clock_gate``, one per unit
and per register bank with an enable, with the test enable on ``scan_en``.
All flops are scan flops. Eight chains are stitched by location after the
first global placement: seven on core_clk and one on cfg_clk. No chain
crosses a domain or ends on the first stage of a synchronizer. ``test_mode``
takes both resets straight from their pins past the synchronizers.


Budgets
-------

Forward loop
~~~~~~~~~~~~

The forward pass holds two recursions, and each must close within 10 cycles
per symbol. Each shared multiplier is a pipelined 16x16 unit with a registered
operand select ahead of it and a registered round and saturate after it, and
these carry the critical paths.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - recursion
     - path
     - cycles per symbol
   * - state
     - predicted timing and phase, interpolator, rotator, detector, four
       update products, next prediction
     - 10
   * - covariance
     - S, reciprocal (4 or fewer), the squares formed meanwhile,
       P_f = P_p - [p00\ :sup:`2`, p00 p01, p01\ :sup:`2`] / S per track,
       prediction, next S
     - 5 + 4 = 9
   * - limit
     - the partition hand-off sheet (Known risks)
     - 10

The `schedule notes <schedule.rst>`__ give the cycle reservation tables of
both recursions and of the backward pass at ``MUL_COUNT`` 2, 3 and 4.

Iteration
~~~~~~~~~

An iteration of 512 symbols must take 11,000 cycles or fewer. The output pass
takes two cycles a symbol (see Changes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pass, cycles per symbol
     - ``MUL_COUNT`` 3
     - ``MUL_COUNT`` 4
     - ``MUL_COUNT`` 2
   * - forward
     - 10
     - 10
     - 13
   * - backward (24 products, 2 reciprocals)
     - 8
     - 6
     - 12
   * - output
     - 2
     - 2
     - 2
   * - 512 symbols
     - 10,240
     - 9,216
     - 12,800 or 13,312
   * - turnarounds and LLR wait
     - 400
     - 400
     - 400
   * - iteration
     - 10,640
     - 9,616
     - 13,200 or 13,712
   * - limit
     - 11,000
     - 11,000
     - 13,000

At three multipliers the iteration leaves 360 cycles (3.3%). The 400 cycles of
turnarounds and LLR wait are the allowance of the architecture plan, with a
decoder that returns each pair within 8 cycles of its symbol. A burst takes
four iterations, about 42,600 cycles or 370 us, so one carrier can deliver a
512-symbol burst about every 370 us without a drop, one loading while the
other iterates.

The workload run measures the iteration and prints
``FIGURE iteration_cycles N``. N is the largest interval, over the workload's
512-symbol bursts, between the transfers of symbol 0 of two successive
iterations of a burst. That interval holds one output pass, one LLR wait, and
one forward and one backward pass with their turnarounds, so it measures the
same sum as the table. The workload run gives 10,318 cycles.

Feed hop
~~~~~~~~

Both halves of an abutted hop are budgeted at 4.5 ns outside. Each copy keeps
its half within 8.695 - 0.26 - 4.5 = 3.935 ns, so the hop takes at most
7.87 ns of the 8.435 ns that uncertainty leaves. The remaining 0.565 ns is
what the chip may spend on clock arrival differences between neighbouring
copies. Inside the copy, a word crosses the die from the input register to the
output register along the burst channel in about 0.6 ns (an estimate), with a
whole cycle available.

Register crossing
~~~~~~~~~~~~~~~~~

Let e0 be the cfg_clk edge at which the input register first holds
``reg_req`` high.

- At e1 the cfg side raises its request level and captures the held address
  and data.
- The core sees the level after two core_clk edges and takes the access at
  the third, 17.4 to 26.1 ns after e1. It performs the access in that cycle
  and raises its acknowledge level at the fourth edge, 26.1 to 34.8 ns after
  e1. Both are one edge (8.7 ns) later if the first flop resolves late.
- The cfg side sees the acknowledge after two cfg_clk edges and raises
  ``reg_ack`` at the third (one edge later if its first flop resolves late).

The acknowledge level changes between e0 + 46.1 ns and e0 + 54.8 ns. The
first cfg_clk edge after it is e0 + 60 ns whatever the phase of the two
clocks, so ``reg_ack`` rises at e0 + 100 ns (edge e0+5). A late first flop in
the core moves the level to at most e0 + 63.5 ns, past e0 + 60 ns for some
phases, and a late first flop on the cfg side adds one edge. Either can delay
``reg_ack`` by one edge and the two together by two, so it rises at edge e0+5,
e0+6 or e0+7. The held words are stable for at least one core_clk cycle
before the core uses them, which the constraints bound with a maximum delay of
one core period on all crossing paths.

The access time assumes a master that samples ``reg_ack`` at each cfg_clk
edge and changes ``reg_req`` after it. It drops ``reg_req`` after the first
edge at which it sees ``reg_ack`` high, the copy lowers ``reg_ack`` two edges
later, and the master's next request is sampled two edges after that. The next
e0 therefore follows five edges after ``reg_ack`` rises, and an access takes
10 to 12 cfg_clk cycles, about 220 ns. A master that answers within the cycle,
which the handshake also allows, needs two cycles fewer. The core lowers its
acknowledge level 17.4 to 34.8 ns after ``reg_ack`` rises, and the cfg side
sees the fall by the third edge, or the fourth if its first flop resolves
late. The faster master's next request is sampled at the third edge, so in
the late case it waits one edge more.


Departures from the hand-off sheet
----------------------------------

The design departs from the wording of the hand-off sheet in five places.
Each has its reason in the design review and a run or test behind it.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - hand-off sheet
     - design and reason
     - support
   * - two's-complement fixed point throughout, covariances as six 10-bit
       terms
     - The six stored covariance terms are 10-bit floating values. A 10-bit
       fixed term of the phase track rounds to zero from symbol 307 with a
       wide prior, and the stored matrix stops being positive definite. The
       engine itself keeps fixed-point covariances.
     - DR-2; model sweep over the register ranges, bench run wide_prior
   * - round half up at every narrowing
     - The stored diagonal covariance terms round up and the off-diagonal
       term toward zero, the one exception. Round half up made the stored
       matrix singular by symbol 4 with a small prior.
     - DR-14; covariance sweep (``make sweep``), bench run wide_prior
   * - output pass of the architecture at one symbol a cycle (the sheet
       gives the iteration budget)
     - Two cycles a symbol, since a symbol's four-sample window spans two
       buffer words in general. The iteration still meets 11,000 cycles.
     - DR-12; bench workload, 10,318 cycles
   * - macro clock pins at the early end of the skew window (architecture
       plan), within 0.6 ns of skew
     - The memories are hung on the finished tree at about the time of
       their registers, one of them a buffer earlier, and their write hold
       is met by delay cells. Clocked early by the tree builder, they took
       the routed skew to 0.673 ns.
     - DR-9; runs 6_route and 11_clock_tree, floorplan notes (Clock tree)
   * - about 32,000 cells
     - 37,576 cells at ``MUL_COUNT`` 3 from synthesis, 36,520 without
       buffers and ties, and 43,204 placed. Two multipliers would be smaller
       but need about 13,900 cycles an iteration, over the 13,000 allowed.
     - DR-13; sign-off size figure, runs/runs.rst

Changes
-------

Output pass at two cycles a symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture plan (Forward loop and throughput) had the output pass
pipelined at one symbol per cycle. We take two cycles a symbol instead. The
cubic interpolator needs a window of four consecutive samples, and at two
samples a symbol that window starts anywhere in the 64-bit buffer word of four
samples, so in general it spans two words. A single-port buffer macro gives
one word a cycle. One symbol a cycle would need a sliding window whose refetch
rules depend on the smoothed timing, which drifts and can step the window
back. Two reads a symbol need no such rules.

At three multipliers this costs 512 cycles an iteration, and
512 x (10 + 8 + 2) = 10,240 cycles plus turnarounds still meets 11,000. The
forward pass already has ten cycles a symbol for its two reads.

``MUL_COUNT`` 2 misses its limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward program has 26 products a symbol (20 float products and six gain
times error products) and the backward program 24. Two multipliers therefore
need 13 and 12 cycles a symbol whatever the schedule, as the reservation
tables show. The plan's figure of 11 cycles left out the six products of the
state update. At 512 symbols the two passes take 12,870 cycles, and with the
output pass an iteration comes to about 13,900, over the 13,000 allowed at two
multipliers. The RTL still elaborates and schedules at 2, but only
``MUL_COUNT`` 3 and 4 meet the throughput, and we build at 3.

Ready inputs
~~~~~~~~~~~~

The architecture plan (Ports) registers all ports. ``feed_out_ready`` and
``sym_out_ready`` instead drive only the load enables of the output register
and skid buffer behind their port, as in any skid buffer. A registered ready
would tell the sender of a transfer one cycle after it happened, and by then
the sender would have offered the same word again. Both paths still end at a
flop within the cycle, and no path runs from an input to an output.


Operand B holds between operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 the operand B register ``b`` of each multiplier lane loads
in every cycle. In the first kernel pass of every forward pass, operations of
no symbol (stages that are not yet valid) then load register-file entries and
the phase error that nothing has written since power-up. No output sees those
values, but they carry power-up state into registers that the rtl check
compares, which made its verdict vary between runs, and they toggle 72 flops
for nothing (runs/15_rtl_check.rst).

From release 1.3 on, ``b`` loads only for an operation of a symbol and holds
otherwise. An operation is of a symbol when its stage is valid in the runner
that issues it. The load of lane N is the OR, over the selects of port
3N + 1 in both runners' tables, of ``cycle[c] & stage_valid[k]``, where c is
the select's kernel cycle and k its operation's stage. The schedule tables
therefore name the stage of every select, not only of those with a condition.

- Every operation of a symbol that reads operand B loads it in its own issue
  cycle, so every product of a symbol is unchanged. The reference model's
  outputs do not change, and the model stays as it is.
- ``b`` has no reset. It holds its power-up content until the lane's first
  load, and no operation of a symbol reads it before then.
- Release 1.3 made the change as a metal-only patch on release 1.2's base
  layers. Release 1.4 has it in ``rtl/`` and a layout of its own.

The specification
-----------------

This plan is the top of the specification, which holds these documents:

- `Suleja-CAS interface <interface.rst>`__ gives the ports, formats, bursts,
  LLR wait, registers and resets, and the outcome wherever requests meet.
- The `algorithm notes <algorithm.rst>`__ give the number formats and the
  cycle reservation tables of the forward and backward passes.
- The `floorplan <floorplan.rst>`__ places the macros, pins, channels, power
  grid and clock tree in the outline.
- The `Integration notes <integration.rst>`__ give what the chip provides and
  may rely on.
- The `Design review <design_review.rst>`__ lists the faults found in the
  plan, their fixes, and the tests that cover them.

The requirements are the partition hand-off sheet, and this plan refines the
architecture plan.
