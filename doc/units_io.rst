Unit interfaces
===============

These notes give the ports of the feed, buffer, LLR and register units and of
the kit wrappers, so that the top can be wired from them. What the units do at
the block's ports is specified in the `interface notes <interface.rst>`__. Here
we give only what one unit expects of the next.

A few rules hold for every unit below:

- ``clk`` is core_clk and ``rst_n`` the core reset after its synchronizer,
  unless the table says otherwise. Every flop with a reset is cleared
  asynchronously by it.
- ``scan_en`` goes to the test enable of every clock gate inside the unit.
- A pulse is high for exactly one core_clk cycle. Every pulse and status
  output listed here comes from a flop, except where the table says
  "combinational".
- Inputs that drive an SRAM pin (the read requests of the burst buffer and the
  LLR store) must come straight from flops in the unit that sends them,
  because the pin's setup and hold are tight and the channel holds the hold
  delay cells.


Wrappers
--------

The kit's cells and macros are instantiated only in these modules.

.. list-table:: ``cas_sram_256x64``, ``cas_sram_512x64``, ``cas_sram_512x16``
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``enable``
     - in
     - 1
     - access in this cycle (A_MEN)
   * - ``write``
     - in
     - 1
     - write when high, read when low (A_WEN, and A_REN inverted)
   * - ``addr``
     - in
     - 8, 9, 9
     - word address
   * - ``wdata``
     - in
     - 64, 64, 16
     - write data
   * - ``rdata``
     - out
     - 64, 64, 16
     - read data from the capture register, valid from the second edge after
       the request and held until the next read

The macro instance inside each wrapper is ``u_macro``, and its capture
register loads through a clock gate only in the cycle after a read. Bit masks
are tied high, the BIST inputs low and A_DLY high.

.. list-table:: ``cas_clock_gate``, ``cas_sync``, ``cas_reset_sync``
   :header-rows: 1
   :widths: 30 70

   * - module and ports
     - meaning
   * - ``cas_clock_gate``: ``clk``, ``enable``, ``test_enable`` in, ``gated_clk`` out
     - sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK). ``enable`` is sampled while the
       clock is low.
   * - ``cas_sync`` #(``WIDTH``, ``RESET_VALUE``, ``CLEAR_ENABLE``): ``clk``,
       ``rst_n``, ``clear``, ``async_in`` [WIDTH] in, ``sync_out`` [WIDTH] out
     - two flops in series. ``rst_n`` is the receiving domain's reset.
       ``clear`` loads ``RESET_VALUE`` at the next edge when ``CLEAR_ENABLE``
       is set, and is ignored otherwise.
   * - ``cas_reset_sync``: ``clk``, ``rst_n_pin``, ``test_mode`` in, ``rst_n`` out
     - asserts with the pin, releases two edges later. With ``test_mode``
       high, ``rst_n`` follows the pin through a mux cell.


Feed port
---------

.. list-table:: ``cas_feed_port``
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``feed_in_valid``, ``feed_in_data``, ``feed_in_ready``
     -
     - 1, 36, 1
     - block ports, west
   * - ``feed_out_valid``, ``feed_out_data``, ``feed_out_ready``
     -
     - 1, 36, 1
     - block ports, east
   * - ``capture``, ``soft_reset``
     - in
     - 1
     - ``CONTROL`` fields from the register file
   * - ``carrier``
     - in
     - 3
     - ``CARRIER``
   * - ``capture_restart``
     - in
     - 1
     - pulse: a ``CARRIER`` write, or ``CAPTURE`` set from 0 to 1. It must come
       at the same edge as the new register value.
   * - ``free_available``
     - in
     - 1
     - the burst buffer has a free buffer
   * - ``load_start``
     - out
     - 1
     - pulse: claim the free buffer for a new burst
   * - ``load_write``, ``load_addr``, ``load_data``
     - out
     - 1, 8, 64
     - write one packed word. Symbol 2k goes to bits [31:0] and 2k+1 to
       [63:32] of word k.
   * - ``load_done``, ``load_length``
     - out
     - 1, 10
     - pulse with the burst's length N (2 to 512), at the edge of its final
       write
   * - ``load_abort``
     - out
     - 1
     - pulse: the burst being loaded is given up, its buffer is free again
   * - ``drop_busy``, ``drop_length``
     - out
     - 1
     - pulses for ``STATUS`` and ``DROP_COUNT``

A word entering at edge t is offered on ``feed_out`` from edge t+1. The
capture logic sees each transferred word once, one cycle after it enters. A
load is abandoned without a drop when ``capture_restart`` or ``soft_reset``
arrives, or ``capture`` falls, while a burst loads.

A word seen in the same cycle as ``capture_restart``, or as a new value of
``capture``, ``carrier`` or ``soft_reset``, is judged after the change. It is
not captured, and a last word of the new carrier ends the skip that
``capture_restart`` starts. No word ends a skip while ``soft_reset`` is high,
so the skip after a soft reset starts with the first word seen once it is low.


Burst buffer
------------

.. list-table:: ``cas_burst_buffer``
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``soft_reset``
     - in
     - 1
     - level: both buffers free while high, loads ignored
   * - ``free_available``
     - out
     - 1
     - combinational from the buffer states
   * - ``load_start`` to ``load_abort``
     - in
     -
     - from the feed port, as above
   * - ``burst_loaded``
     - out
     - 1
     - a loaded burst waits for its turn (``STATUS.LOADED``), combinational
       from the buffer states
   * - ``burst_busy``
     - out
     - 1
     - a burst iterates (``STATUS.BUSY``), combinational from the buffer
       states
   * - ``burst_start``, ``burst_length``
     - out
     - 1, 10
     - combinational pulse with N: a burst starts iterating at the next edge
   * - ``burst_release``
     - in
     - 1
     - combinational pulse: the iterating burst ends, and its buffer is free
       from the next edge
   * - ``read_enable``, ``read_addr``
     - in
     - 1, 8
     - read a word of the iterating buffer, from flops
   * - ``read_word``
     - out
     - 64
     - data from the second edge after the request

The two wrappers are instances ``u_burst0`` and ``u_burst1`` of this unit. With
the unit instantiated as ``u_burst_buffer`` in the top, the macros are
``u_burst_buffer/u_burst0/u_macro`` and ``u_burst_buffer/u_burst1/u_macro``.

Each buffer is free, loading, loaded or iterating. A burst waits as loaded
only while the other buffer iterates, so at most one burst is loaded and the
order of arrival is kept. ``burst_start`` is high when no burst will iterate
after the next edge (none iterates, or ``burst_release`` is high) and either
a burst is loaded or ``load_done`` completes a load. A completed load
therefore goes straight to iterating when its turn has come, and a release
and a start share their edge. ``soft_reset`` blocks ``burst_start``.


LLR store
---------

.. list-table:: ``cas_llr_store``
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``llr_in_valid``, ``llr_in_data``, ``llr_in_ready``
     -
     - 1, 13, 1
     - block ports, south
   * - ``soft_reset``
     - in
     - 1
     - level from ``CONTROL``
   * - ``wait_open``, ``wait_length``
     - in
     - 1, 10
     - pulse with N, in the cycle after the edge at which symbol 0 of
       iterations 0 to 2 is transferred
   * - ``wait_cut``
     - in
     - 1
     - combinational pulse: the time-out has passed, and the wait closes at
       the next edge. Ignored when no wait is open.
   * - ``wait_active``
     - out
     - 1
     - a wait is open (``STATUS.LLR_WAIT``)
   * - ``wait_done``, ``wait_count_error``
     - out
     - 1
     - combinational pulses: the pair marked last ends the wait at the next
       edge, with a count other than N when ``wait_count_error`` is also high
   * - ``wait_timeout``
     - out
     - 1
     - combinational pulse: a ``wait_cut`` closes the open wait at the next
       edge (``STATUS.LLR_TIMEOUT``)
   * - ``discard``
     - out
     - 1
     - combinational pulse for ``DISCARD_COUNT``, at the edge at which the
       pair changes ``OWED``
   * - ``owed``
     - out
     - 4
     - ``OWED`` for the register file
   * - ``owed_write``, ``owed_write_value``
     - in
     - 1, 4
     - a register write to ``OWED``
   * - ``read_enable``, ``read_addr``
     - in
     - 1, 9
     - read the pair of a symbol, from flops
   * - ``read_pair``
     - out
     - 12
     - ``{llr_q, llr_i}`` from the second edge after the request

The 512x16 wrapper is instance ``u_llrs``, so the macro is
``u_llr_store/u_llrs/u_macro`` with the unit named ``u_llr_store``. A write
takes the SRAM port over a read in the same cycle. Pairs are written only
during a wait, when the detector does not read.

Late pairs of an abandoned burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a time-out or a soft reset cuts a wait, the decoder still owes the rest
of its reply. We count such replies in ``OWED`` and discard pairs until every
owed last has passed.

- ``OWED`` adds 1 when ``wait_cut`` meets an open wait, and when
  ``soft_reset`` is high while a wait is open (once, since the wait closes).
- While ``OWED`` is above 0 every pair is discarded, also inside a new wait.
  A discarded pair marked last subtracts 1.
- A pair is classed after a cut in the same cycle. A last pair that meets the
  time-out is therefore discarded and settles the reply it completes, and the
  wait ends by time-out.
- ``OWED`` saturates at 15, is kept through a soft reset and cleared by a core
  reset. A register write wins over any change in its cycle.


Register port and register file
-------------------------------

.. list-table:: ``cas_reg_port``
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     - cfg clock and the cfg reset after its synchronizer
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and the core reset after its synchronizer
   * - ``reg_req`` to ``reg_rdata``
     -
     -
     - block ports, north
   * - ``access_valid``
     - out
     - 1
     - pulse: perform the access in this core cycle
   * - ``access_write``, ``access_addr``, ``access_wdata``
     - out
     - 1, 8, 16
     - the access, from flops, stable while ``access_valid`` is high
   * - ``access_rdata``
     - in
     - 16
     - read data for ``access_addr`` in the same cycle (combinational in the
       register file)

.. list-table:: ``cas_regfile`` #(``CONFIG_RESET``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``access_*``
     -
     -
     - from ``cas_reg_port``
   * - ``event_llr_count``, ``event_llr_timeout``, ``event_drop_busy``,
       ``event_drop_length``, ``event_burst_done``
     - in
     - 1
     - pulses that set the sticky ``STATUS`` bits. Both drop pulses also count
       in ``DROP_COUNT``.
   * - ``event_burst_end``, ``event_discard``
     - in
     - 1
     - pulses for ``BURST_COUNT`` and ``DISCARD_COUNT``
   * - ``status_busy``, ``status_loaded``, ``status_llr_wait``
     - in
     - 1
     - live ``STATUS`` bits 8 to 10
   * - ``owed``, ``owed_write``, ``owed_write_value``
     -
     - 4, 1, 4
     - to and from the LLR store. ``owed_write`` is combinational from the
       access.
   * - ``capture``, ``soft_reset``, ``carrier``, ``capture_restart``
     - out
     - 1, 1, 3, 1
     - to the feed port, the buffers, the LLR store and the sequencer
   * - ``llr_timeout``
     - out
     - 16
     - ``LLR_TIMEOUT``
   * - ``tau_prior``, ``rho_prior``, ``theta_prior``, ``omega_prior``
     - out
     - 16
     - priors, raw register values
   * - ``pt00``, ``pt11``, ``pp00``, ``pp11``, ``qt0``, ``qt1``, ``qp0``,
       ``qp1``, ``rt``, ``rp``
     - out
     - 16
     - variances in RF16, raw, from the copy taken as an iteration starts.
       The engine and smoother convert them.

``CONFIG_RESET`` holds the reset values of 0x10 to 0x1D, lowest address in the
lowest 16 bits. The top passes the nominal setting of the algorithm notes.

Each reset in the other domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No reset clears a flop of the other domain asynchronously, because that flop
may feed logic that is still running there. Inside ``cas_reg_port`` each reset
level enters the other domain through its own ``cas_sync``, which passes both
assertion and release, and is used there only as a synchronous clear.

- In the cfg domain, the seen core reset clears the acknowledge synchronizer,
  keeps ``reg_ack`` from rising and holds back a new request. A ``reg_ack``
  already high completes normally, since its access was performed before the
  reset.
- In the core domain, the seen cfg reset clears the request synchronizer and
  the handshake flops, so no new access starts and the acknowledge level
  falls.
- The held request fields in the cfg domain are not reset. A request that the
  core still sees for a cycle or two after a cfg reset therefore carries a
  whole, stable address and data, and the write is performed whole or not at
  all.
- The read data held in the core domain is not reset either, so a read
  acknowledged across a core reset returns the value it read before it.

The seen-reset synchronizers start at "in reset" after their own domain's
reset, which blocks the handshake for two edges after each release.


Burst events
------------

Every change in a burst's state takes effect at one edge in all units, so
that the buffers, ``STATUS``, ``BURST_COUNT`` and ``OWED`` never disagree.
In the cycle before the edge of an end, given below, the sequencer raises
``burst_release`` and ``event_burst_end`` with ``event_burst_done``,
``event_llr_count`` or, for a time-out, ``wait_cut``, from which the LLR
store raises ``wait_timeout``. At that edge the buffer is freed, the
register file counts the burst and sets its bit, and the wait closes. A
burst that the buffer starts at the same edge goes on without a gap in
``BUSY``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cause of the end
     - edge at which the burst ends
   * - last symbol of iteration 3 transferred at edge q
     - q + 1
   * - pair marked last with a wrong count transferred at edge p, after the
       output pass
     - p + 1
   * - the same pair during the output pass, whose last symbol is
       transferred at edge q
     - q + 1
   * - no pair marked last, the iteration's last symbol transferred at
       edge t
     - t + 16T + 2

The sequencer takes T from ``llr_timeout`` in the cycle after edge t, which
is the value that a read taken at edge t returns, and counts the wait down
from 16T. A later write to ``LLR_TIMEOUT`` therefore does not move the
deadline. A pair marked last transferred at t + 16T + 1 meets the cut and is
settled as owed.

All these pulses are low while ``soft_reset`` is high. A burst that ends at
the edge at which ``SOFT_RESET`` is written to 1 is therefore counted, with
its bit. One that would end at a later edge is abandoned, and a wait cut this
way adds 1 to ``OWED``.


Wiring at the top
-----------------

- ``cas_reset_sync`` once per domain, on ``core_rst_n`` and ``cfg_rst_n``
  with ``test_mode``. Their outputs are ``rst_n`` of every core unit and the
  two resets of ``cas_reg_port``.
- Feed port ``load_*`` to the burst buffer, and ``free_available`` back.
- Burst buffer ``burst_start``, ``burst_length`` and ``burst_release`` to
  and from the sequencer, ``read_*`` from the interpolator's request flops.
- LLR store ``wait_open``, ``wait_length``, ``wait_cut`` from the sequencer,
  ``wait_done`` and ``wait_count_error`` back to it. ``wait_timeout`` gives
  ``event_llr_timeout``.
- Register file: ``event_drop_*`` from the feed port, ``event_discard`` from
  the LLR store, ``event_llr_count``, ``event_burst_done`` and
  ``event_burst_end`` from the sequencer, ``status_busy`` from
  ``burst_busy``, ``status_loaded`` from ``burst_loaded``,
  ``status_llr_wait`` from ``wait_active``.
- ``soft_reset`` from the register file to the feed port, the burst buffer,
  the LLR store and the sequencer.
