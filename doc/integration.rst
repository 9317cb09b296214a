Integration notes
=================

The demodulator places eight copies of the Suleja-CAS macro in a row, one per
return carrier, abutted west to east. The sample feed enters the west edge of
the first copy, passes through all of them, and leaves the east edge of the
last. Each copy has decoder streams on the south edge and a register port on
the north edge. These notes give what the chip must provide and what it may
rely on. The behaviour at the ports is specified in the
`interface notes <interface.rst>`__.


The row
-------

- The feed pins ``feed_in_*`` on the west edge and ``feed_out_*`` on the east
  edge stand at identical offsets and on the same layer, so abutted copies
  join pin to pin without routing. The LEF gives the offsets.
- Each copy passes all words on, whatever its carrier. A hop takes two
  core_clk cycles, so a word entering the first copy at edge t reaches the
  eighth at edge t+14 and leaves the row at edge t+16.
- Each copy holds up to two words in its skid buffer, because its
  ``feed_in_ready`` is a flop and falls one cycle late.
- ``feed_in_ready`` depends only on the pass-through, not on the copy's
  buffers or iterations, so a busy copy does not stop the row. A copy that
  cannot take a burst drops it and counts it. The row stalls only when the
  east end stops taking words.
- The east end needs a sink, or ``feed_out_ready`` of the last copy tied high.

Feed hop timing
~~~~~~~~~~~~~~~

Both halves of an abutted hop are budgeted at 4.5 ns outside. As the
`plan <plan.rst>`__ derives, the hop then leaves 0.565 ns of the cycle, which
is what the chip may spend on the difference in core_clk arrival between the
clock pins of neighbouring copies.
Hold across the hop depends on the minimum delays of both halves, which the
chip checks with the Liberty arcs. The figure is pending the Liberty models.


Resets
------

``core_rst_n`` is the row's reset. The chip asserts it to all eight copies
together, and to the decoders, with the feed idle. A core reset empties the
pass-through, so a word inside the row at that moment is lost, and a copy
reset alone would drop or join the bursts of other carriers. Idle means that
the source has stopped and the row has drained, which takes at least 16
core_clk cycles with the east end ready.

To restart one copy, the host writes ``CONTROL.SOFT_RESET`` to 1 and then to
0. The copy abandons its bursts and LLR wait, while its pass-through keeps
running and its registers and counters are kept.

``cfg_rst_n`` resets only the cfg side of the register port. It may be shared
by the row or given per copy. The register master should be reset with it.

Each reset must be held low for at least 100 ns with both clocks running,
because each reset reaches the other domain through a synchronizer as a
synchronous clear. Both resets are asserted asynchronously, and the copy
synchronizes their release itself. In scan test, ``test_mode`` high takes both
resets straight from the pins.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - function
     - scan shift
     - reaches
   * - core_clk
     - 115 MHz
     - 25 MHz
     - datapath, the five SRAMs, all stream ports
   * - cfg_clk
     - 50 MHz
     - 25 MHz
     - register port front end only

The two clocks are asynchronous, and the copy crosses between them only
through its register port. Both clock pins enter at the middle of the north
edge.

Inside the copy, insertion delay is at most 2.7 ns and skew at most 0.6 ns at
all corners, over all flops and SRAM clock pins. Port budgets count from the
mean clock arrival at the port registers, and the Liberty models carry the
insertion delay in their port arcs. Port timing therefore does not depend on
which slot of the row a copy takes, and the chip balances the eight core_clk
pins as ordinary sinks.


Port budgets
------------

The budgets below are outside delays. The inside share is the period less the
budget and the 0.26 ns setup uncertainty. Minimum outside delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 14

   * - interface
     - clock
     - period
     - outside
     - inside
   * - sample feed, feed copy
     - core_clk
     - 8.695 ns
     - 4.5 ns
     - 3.935 ns
   * - symbols, soft symbols
     - core_clk
     - 8.695 ns
     - 4.3 ns
     - 4.135 ns
   * - register port
     - cfg_clk
     - 20 ns
     - 10 ns
     - 9.74 ns
   * - scan in and out, functional
     - core_clk, cfg_clk
     - as above
     - 4.3 ns
     -
   * - every port, scan shift
     - both
     - 40 ns
     - 16 ns
     - 23.74 ns


Pins, layers and power
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - pins
     - contents
   * - west
     - 38
     - sample feed in
   * - east
     - 38
     - feed copy out, mirroring the west pins
   * - south
     - 41
     - symbols (26) and soft symbols (15)
   * - north
     - 65
     - register port (43), clocks, resets, ``scan_en``, ``test_mode``, scan
       in and out (22)

- Signals use Metal1 to Metal5.
- The power grid uses Metal5 and TopMetal1. The supply pins are on TopMetal1.
- TopMetal2 is left free over the whole macro for the chip.

The static IR drop limit of 3% per rail holds from the macro's supply
pins inward. The chip's drop up to those pins adds to it, so the chip's grid
must keep its share within whatever the chip allows in total less the
macro's measured drop. The macro's drop was estimated well under 1% at about
30 mW. The measured figure is pending the drop run.


The decoder
-----------

Each copy's decoder must:

- take the symbols of ``sym_out``. It may hold ``sym_out_ready`` low at any
  time, which stalls that copy's output pass but not the feed;
- answer each of iterations 0 to 2 whose symbol 0 it took with one reply of
  N LLR pairs in symbol order, the final pair marked last;
- deliver the final pair within ``LLR_TIMEOUT`` x 16 core_clk cycles of the
  iteration's last symbol (4,096 cycles, 35.6 us, at the reset value);
- send no reply for iteration 3;
- end its reply with a pair marked last when a soft reset cuts a burst,
  which it sees as symbols that stop without ``last``.

After a time-out (``STATUS.LLR_TIMEOUT``) the copy has given up the burst and
counts the reply as owed. The decoder then does one of two things:

- It finishes the owed reply. The copy discards it through its last pair, and
  no host action is needed.
- It flushes the reply. The host then clears ``OWED`` before the decoder
  starts its next reply. The safe order is to set ``CONTROL.SOFT_RESET``,
  flush the decoder, write ``OWED`` to 0 and clear ``SOFT_RESET``. No wait
  can open or time out meanwhile, so the write cannot meet a change of
  ``OWED``.


The host
--------

- Set the priors, variances, ``LLR_TIMEOUT`` and ``CARRIER``, then set
  ``CONTROL.CAPTURE``. The copy skips to the end of the next burst of its
  carrier and takes the bursts after it.
- An access takes about 200 ns, so the register port suits set-up and
  status, not data.
- The counters saturate at 0xFFFF and are cleared by any write.


Hand-off views
--------------

The Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the full layout, SRAM macros merged in
   * - LEF
     - abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1,
       TopMetal2 free
   * - Liberty
     - slow (1.08 V, 125 C), typical and fast corners. Port arcs agree with
       the macro's extracted timing within 3%
   * - netlist
     - final Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics of the routed macro
   * - SDC
     - constraints of the functional and scan shift modes

The views are pending the first routed database and sign-off.
