Design review
=============

Each row is a fault of the plan, shown by a concrete case, with its fix and
the bench run or flow run that covers it. Bench runs are named as in the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A burst starts at 3.0 rad and turns at +0.002 rad a symbol. A
       saturating phase clamps at pi near symbol 71, the frequency estimate
       runs away, and decisions slip a quadrant about 390 symbols later. The
       smoother's difference across the seam also saturates.
     - high
     - Phase is a binary angle of one turn in the state, prediction, smoother
       difference and rotator input, and its sums wrap. Only timing, rate and
       frequency saturate.
     - phase_wrap (bursts at +0.49 and -0.49 turn, both signs of frequency, phase
       error checked on each symbol)
   * - DR-2
     - Phase track with a wide prior: the frequency variance falls by a
       factor of about 2,600 over 512 symbols. A 10-bit fixed term rounds to
       zero from symbol 307, the stored covariance stops being positive
       definite, and a smoother gain passes one.
     - high
     - Stored covariance terms are 10-bit floating values, and the engine
       keeps covariances wide enough for the register ranges.
     - model sweep over the register ranges, and wide_prior at the widest prior
   * - DR-3
     - The forward covariance update is a second recursion. In the two-level
       form it takes 11 to 12 cycles a symbol, and the iteration exceeds
       11,000 cycles.
     - high
     - One-level form, with the next predicted p00 formed from the gain terms
       while the reciprocal runs. With two-cycle lanes the longest covariance
       loop takes exactly 10 cycles a symbol and the path through the
       reciprocal 9, so both recursions close in 10.
     - reservation tables in the schedule notes, workload (``FIGURE
       iteration_cycles``)
   * - DR-4
     - One copy alone is reset while another carrier's burst passes. Its
       pass-through empties and words are lost. If one was a last word, the
       other copy joins two bursts into one.
     - high
     - ``core_rst_n`` is the row's reset, asserted to all copies with the feed
       idle. One copy restarts by soft reset, which keeps the pass-through
       running.
     - soft_reset (soft reset in mid-traffic, every passed word checked), resets
       (core reset in mid-traffic)
   * - DR-5
     - The decoder returns 511 of 512 pairs, and the copy waits for ever.
       Its buffers fill and a blocking feed would stop all eight carriers.
       With 513 pairs, or stale pairs, all later bursts are one symbol off
       and nothing flags it.
     - high
     - LLR pairs carry last. ``llr_in_ready`` is always high, pairs outside a
       wait are discarded and counted, and a wrong count or a time-out ends
       the burst with a status bit. ``feed_in_ready`` ignores the copy's
       buffers, and a burst with no free buffer is dropped and counted.
     - decoder (N-1, N+1, stale and silent decoders), stalls
   * - DR-6
     - A core reset during a read: the cfg side still sees the acknowledge
       for up to two cycles and raises ``reg_ack``. A cfg reset during a
       write: the core's synchronizer still carries the request and the
       write proceeds while its words are cleared.
     - medium
     - Held address, data and read data are not reset, each reset clears the
       other side's receiving synchronizer, and the outcome in each cycle of
       the handshake is specified.
     - reset_cut (each reset swept across each cycle of a read and a write),
       registers
   * - DR-7
     - A copy leaves reset, or has its carrier written, in the middle of a
       burst of its carrier. It loads the tail as a short burst, with symbols
       flagged first in the wrong place.
     - medium
     - A copy starts a burst only at a boundary. After a carrier write or a
       capture enable it skips to the next last word of its carrier.
     - capture (carrier write and capture enable in mid-burst), carriers
   * - DR-8
     - The means and covariance macros share one 80 um channel. About 272
       bus nets cross its mouth, using over 70% of the horizontal tracks
       before straps and local wiring.
     - medium
     - Each 512x64 macro has its own channel, and no Metal5 strap runs along
       a channel.
     - runs 2_channels (overflow per layer at the channel mouths, channels
       raised to 96 um) and 7_chain_ends_and_skew (routed with no router
       violations)
   * - DR-9
     - The slow Liberty asks about 1 ns of write hold at the SRAM data and
       address pins, and a flop at the pin launches in about 0.37 ns. About
       315 endpoints miss hold.
     - medium
     - Macro clock pins at the early end of the skew window, and one or two
       delay cells per input, counted in the channel area. As built, the
       memories are clocked at about the time of their registers (one a
       buffer earlier), and the delay cells alone meet the hold.
     - run 11_clock_tree: hold met at every corner, the worst SRAM write pin
       holds with 0.236 ns to spare at the slow corner and 0.078 ns at the
       fast one, 533 delay cells in all
   * - DR-10
     - An LLR wait times out, and the decoder's reply for that burst then
       arrives. The next burst's wait takes it as its own. If the count
       happens to match, the next iteration runs on the wrong LLRs with
       nothing flagged.
     - high
     - ``OWED`` counts the replies owed after a time-out, or a soft reset
       that cut a wait. All pairs are discarded through each owed last.
       ``OWED`` is kept through soft reset, cleared by core reset, and
       writable.
     - owed (late replies after a time-out and after a soft reset)
   * - DR-11
     - A reset of one domain clears a flop of the other domain
       asynchronously. Its release is not aligned to that domain's clock, so
       the flop can leave reset a cycle apart from its neighbours or go
       metastable.
     - medium
     - Each reset enters the other domain only through a two-flop
       synchronizer, and is used there only as a synchronous clear.
     - reset_cut, and the clock-domain crossing check
   * - DR-12
     - A single-port buffer macro gives one 64-bit word of four samples a
       cycle. A symbol's four-sample window spans two words in general, so
       the planned output pass of one cycle a symbol cannot be built without
       a sliding window.
     - medium
     - Output pass at two cycles a symbol. The workload measures 10,318
       cycles an iteration at three multipliers.
     - workload, ``FIGURE iteration_cycles`` against 11,000
   * - DR-13
     - At two multipliers the forward program's 26 products (20 float
       products and six gain times error products) need 13 cycles a symbol
       and the backward program's 24 need 12. An iteration of 512 symbols
       then takes about 13,900 cycles, over the 13,000 allowed.
     - medium
     - None in the design: the products are all needed. We build at
       ``MUL_COUNT`` 3, the smallest count that meets the throughput.
     - reservation tables in the schedule notes
   * - DR-14
     - The stored 10-bit covariance rounded half up. With a prior timing
       variance of 2^-12, a rate variance of 2^-10 and R = 4, the stored
       matrix is singular by symbol 4, since position and rate are then
       almost fully correlated.
     - high
     - The stored diagonal terms round up and the off-diagonal term toward
       zero, so the stored matrix is never less positive definite than the
       engine's. This is the one exception to rounding half up.
     - covariance sweep (``make sweep``), wide_prior
