Suleja-CAS interface
====================

A Suleja-CAS copy takes the bursts of one return carrier from a sample feed
that runs through all eight copies of the row, smooths timing and carrier
phase over each burst in four iterations, and sends the corrected symbols of
each iteration to the decoder. The decoder answers iterations 0 to 2 with two
LLRs per symbol, which steer the next iteration. A host sets the copy up and
reads its status through a request/acknowledge register port on the
configuration clock.

This note gives everything that can be seen at the ports and registers. The
number formats inside the datapath and the expected symbol values are in the
`algorithm notes <algorithm.rst>`__.


Ports
-----

Inputs go straight into flops and outputs come straight from flops, except
for the two ready inputs described under Handshakes. No path runs from an
input to an output. Budgets are the outside delay (the maximum, the minimum
being 0) counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 7 10 12

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
   * - ``feed_in_valid``
     - in
     - 1
     - west
     - core_clk
     - 4.5 ns
   * - ``feed_in_data``
     - in
     - 36
     - west
     - core_clk
     - 4.5 ns
   * - ``feed_in_ready``
     - out
     - 1
     - west
     - core_clk
     - 4.5 ns
   * - ``feed_out_valid``
     - out
     - 1
     - east
     - core_clk
     - 4.5 ns
   * - ``feed_out_data``
     - out
     - 36
     - east
     - core_clk
     - 4.5 ns
   * - ``feed_out_ready``
     - in
     - 1
     - east
     - core_clk
     - 4.5 ns
   * - ``sym_out_valid``
     - out
     - 1
     - south
     - core_clk
     - 4.3 ns
   * - ``sym_out_data``
     - out
     - 24
     - south
     - core_clk
     - 4.3 ns
   * - ``sym_out_ready``
     - in
     - 1
     - south
     - core_clk
     - 4.3 ns
   * - ``llr_in_valid``
     - in
     - 1
     - south
     - core_clk
     - 4.3 ns
   * - ``llr_in_data``
     - in
     - 13
     - south
     - core_clk
     - 4.3 ns
   * - ``llr_in_ready``
     - out
     - 1
     - south
     - core_clk
     - 4.3 ns
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - north
     - cfg_clk
     - 10 ns
   * - ``reg_addr``
     - in
     - 8
     - north
     - cfg_clk
     - 10 ns
   * - ``reg_wdata``
     - in
     - 16
     - north
     - cfg_clk
     - 10 ns
   * - ``reg_ack``
     - out
     - 1
     - north
     - cfg_clk
     - 10 ns
   * - ``reg_rdata``
     - out
     - 16
     - north
     - cfg_clk
     - 10 ns
   * - ``core_clk``, ``cfg_clk``
     - in
     - 1
     - north
     -
     -
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1
     - north
     - asynchronous
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - north
     - [6:0] core_clk, [7] cfg_clk
     - 4.3 ns

core_clk runs at 115 MHz (8.695 ns) and cfg_clk at 50 MHz (20 ns), and the
two are asynchronous. In scan shift (``scan_en`` high) both clocks run at
25 MHz, and all ports have a 16 ns budget. ``test_mode`` is low in functional
operation. When high, it takes both resets straight from their pins past the
reset synchronizers. Until the chains are stitched after placement, the RTL
holds ``scan_out`` at 0.

``reg_rdata`` is meaningful only while ``reg_ack`` is high after a read, and
the data outputs of the streams only while their valid is high. None of these
is reset, so in simulation they can be unknown before their first use. The
valid, ready and acknowledge outputs have defined values from the start of
either reset.


Handshakes
----------

The four streams are valid/ready. A word is transferred at a rising edge of
core_clk at which valid and ready are both high. The copy follows these rules
on its outputs, and the testbench checks them:

- Once ``feed_out_valid`` or ``sym_out_valid`` is high, it stays high with
  stable data until the transfer. The only exceptions are a core reset, which
  clears both, and a soft reset, which clears ``sym_out_valid``.
- ``feed_in_ready`` depends only on the space in the pass-through.
  It does not depend on capture, the burst buffers or the iterations.
- ``llr_in_ready`` is high whenever the core is out of reset, soft reset
  included.
- The copy accepts any behaviour of valid on its inputs. A sender may drop
  valid or change data before a transfer.

``feed_out_ready`` and ``sym_out_ready`` drive only the load enables of the
output register and skid buffer behind their port. This is the usual form of a
skid buffer, and it keeps the transfer rule above. A registered ready would
tell the sender about a transfer one cycle after it happened. Both paths end
at a flop in the same cycle, inside the 4.5 ns and 4.3 ns budgets.

The register port is a four-phase handshake on cfg_clk, described under
Register port.


Word formats
------------

All samples, symbols and LLRs are two's complement.

.. list-table:: Feed word (``feed_in_data``, ``feed_out_data``), one symbol
   :header-rows: 1
   :widths: 10 12 40

   * - bits
     - field
     - meaning
   * - [7:0]
     - I0
     - sample 2n of symbol n, in-phase, 8 bits
   * - [15:8]
     - Q0
     - sample 2n, quadrature
   * - [23:16]
     - I1
     - sample 2n+1, in-phase
   * - [31:24]
     - Q1
     - sample 2n+1, quadrature
   * - [34:32]
     - carrier
     - carrier number, 0 to 7
   * - [35]
     - last
     - last word of a burst of this carrier

A burst buffer word holds two feed words without their carrier and last
fields. Bits [31:0] hold symbol 2k and bits [63:32] symbol 2k+1, each as
``{Q1, I1, Q0, I0}``. For an odd burst length the upper half of the final
word is zero. The buffer is not visible at the ports, but the testbench may
read it through the hierarchy.

.. list-table:: Symbol word (``sym_out_data``)
   :header-rows: 1
   :widths: 10 12 40

   * - bits
     - field
     - meaning
   * - [9:0]
     - I
     - corrected symbol, in-phase
   * - [19:10]
     - Q
     - corrected symbol, quadrature
   * - [21:20]
     - iteration
     - 0 to 3
   * - [22]
     - first
     - symbol 0 of the burst
   * - [23]
     - last
     - symbol N-1 of the burst

The weight of the I and Q LSB, and their rounding, are given with the output
pass in the algorithm notes.

.. list-table:: LLR pair (``llr_in_data``), one symbol
   :header-rows: 1
   :widths: 10 12 40

   * - bits
     - field
     - meaning
   * - [5:0]
     - llr_i
     - LLR of the in-phase bit, LSB 0.25, so -8.0 to +7.75
   * - [11:6]
     - llr_q
     - LLR of the quadrature bit, same format
   * - [12]
     - last
     - final pair of a reply

A positive LLR favours the +1 symbol.


Sample feed and bursts
----------------------

Pass-through
~~~~~~~~~~~~

Every word offered on ``feed_in`` leaves on ``feed_out`` unchanged, in order,
exactly once, whatever its carrier and whatever the copy is doing. A word
transferred in at edge t is offered on ``feed_out`` from edge t+1, or from the
edge at which the word ahead of it leaves, if that is later. With a neighbour
that is always ready, it reaches the next copy at edge t+2. Because
``feed_in_ready`` comes from a flop, it falls one cycle after the pass-through
fills, and one more word can still arrive. The skid buffer has two places for
this. The copy lowers ``feed_in_ready`` only when the east side stops taking
words.

Capture
~~~~~~~

A copy takes a word into a burst only when all of these hold:

- ``CONTROL.CAPTURE`` is 1 and ``CONTROL.SOFT_RESET`` is 0;
- the word's carrier field equals ``CARRIER``;
- the copy is not skipping to a burst boundary.

A burst is the run of words of one carrier up to and including the next word
marked last. Words of other carriers may be interleaved with it. The symbol
index n counts the burst's words from 0.

The copy starts a burst only at a boundary. After a core reset the feed is
taken to be at a boundary. After each of the following, the copy skips its
carrier's words up to and including the next word of its carrier marked last:

- a write to ``CARRIER``, whatever the value;
- a write to ``CONTROL`` that changes ``CAPTURE`` from 0 to 1;
- the end of a soft reset.

Since ``CAPTURE`` resets to 0, a copy comes out of a core reset taking
nothing. Enabling capture then skips to the end of the next burst of its
carrier, even on an idle feed, so the first burst taken is the one after
that.

Lengths and drops
~~~~~~~~~~~~~~~~~

A burst holds N symbols, from 2 to 512. A burst is dropped whole, and counts 1
in ``DROP_COUNT``, in two cases:

- No buffer is free at its first word. ``STATUS.DROP_BUSY`` is set.
- It has one word, or its 512th word is not marked last. ``STATUS.DROP_LENGTH``
  is set.

A burst that finds no free buffer at its first word sets ``DROP_BUSY`` alone,
whatever its length.

After a drop the copy skips its carrier's words up to and including the
burst's last word. A dropped burst produces no symbols, and the buffer it
had started to fill is free again.

Buffers and order
~~~~~~~~~~~~~~~~~

The two burst buffers run ping-pong. A burst loads into a free buffer while
the other buffer may hold a burst that iterates. A buffer is free when it
holds no burst that is loading, waiting or iterating. A burst is loaded when
its last word has been written. A loaded burst starts its iterations as soon
as no other burst iterates, so bursts are processed in arrival order, and the
output passes of one burst all come before those of the next. A buffer is
freed when its burst ends.

With one burst iterating and another loaded, both buffers are taken, and the
next burst of the carrier is dropped with ``DROP_BUSY``.


Iterations and symbols
----------------------

A burst runs four iterations, numbered 0 to 3. Each iteration is a forward
pass, a backward pass and an output pass. The output pass sends the N
corrected symbols in order 0 to N-1 on ``sym_out``, with the iteration number,
``first`` on symbol 0 and ``last`` on symbol N-1. It produces one symbol
every two cycles.

Iteration 0 uses no LLRs. Iterations 1 to 3 use the LLRs returned for the
iteration before. Iteration k+1 starts when the output pass of iteration k has
ended and its LLR wait has ended normally. The burst ends in any of these
cases:

- the last symbol of iteration 3 is transferred (``STATUS.BURST_DONE`` is set);
- an LLR wait ends with a count error or a time-out (the remaining iterations
  are not run);
- a soft reset abandons it.

Each burst that ends in the first two ways counts 1 in ``BURST_COUNT``. An
abandoned burst is not counted.

The update engine and the smoother never read registers 0x10 to 0x1D
directly. They use a copy of all fourteen, taken as each iteration starts, so
a write during an iteration takes effect at the next one. A read of the
register returns the written value at once.


LLR wait
--------

The decoder answers each of iterations 0 to 2 with a reply of N LLR pairs in
symbol order, the final pair marked last. The copy collects a reply in an LLR
wait.

- The wait opens at the transfer of symbol 0 of iteration 0, 1 or 2. A pair
  belongs to the wait if it is transferred at a later edge and is not
  discarded.
- Pair j of the wait is written to the LLR store as symbol j. Pairs beyond the
  N-th are counted but not stored.
- The wait ends normally at the transfer of its pair marked last, if it has
  exactly N pairs.
- If the pair marked last makes a count other than N, the wait ends, and the
  burst ends with ``STATUS.LLR_COUNT`` set. If the output pass is still
  running at that point, it completes first, and the bit is set as the burst
  ends.
- Let t be the edge at which the last symbol of the iteration is transferred,
  and T the value of ``LLR_TIMEOUT`` at that edge. A pair marked last
  transferred at or before edge t + 16T ends the wait as above. If none has
  arrived by edge t + 16T + 2, the wait ends by time-out. Between the two
  either outcome is allowed. A time-out sets ``STATUS.LLR_TIMEOUT``, ends the
  burst and adds 1 to ``OWED``. T = 0 disables the time-out.

A pair is discarded, and counts 1 in ``DISCARD_COUNT``, when no wait is open
or when ``OWED`` is above 0. A discarded pair marked last subtracts 1 from
``OWED``, if it is above 0. A pair transferred at edge t sees the ``OWED``
left by a pair at edge t-1, so after a time-out all pairs are discarded up to
and including each owed last.

``OWED`` counts the replies that the decoder still owes for bursts the copy
has given up. It adds 1 at each time-out, and at a soft reset that cuts an
open wait. It saturates at 15, is kept through a soft reset, is cleared by a
core reset, and can be written. A decoder that finishes each reply it owes
needs no host action. If the decoder flushes a reply instead, the host writes
``OWED`` with the number still owed, as the
`integration notes <integration.rst>`__ describe.


Registers
---------

Registers are 16 bits wide and live in the core domain, so a core reset
returns them to their reset values and a cfg reset leaves them alone.
Unlisted addresses read 0 and ignore writes, which are still acknowledged.
Unused bits read 0 and ignore writes. No read has a side effect.

Access types are RO (read only), RW (read and write), W1C (write 1 to clear)
and WC (read only, any write clears the whole register).

.. list-table::
   :header-rows: 1
   :widths: 7 16 9 9 46

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5CA5
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] ``CAPTURE``, [1] ``SOFT_RESET``
   * - 0x02
     - ``CARRIER``
     - RW
     - 0x0000
     - [2:0] carrier number
   * - 0x03
     - ``LLR_TIMEOUT``
     - RW
     - 0x0100
     - LLR time-out in units of 16 core cycles, 0 disables. The reset value
       gives 4,096 cycles (35.6 us).
   * - 0x04
     - ``STATUS``
     - W1C, RO
     - 0x0000
     - sticky, W1C: [0] ``LLR_COUNT``, [1] ``LLR_TIMEOUT``, [2]
       ``DROP_BUSY``, [3] ``DROP_LENGTH``, [4] ``BURST_DONE``. Live, RO: [8]
       ``BUSY``, [9] ``LOADED``, [10] ``LLR_WAIT``
   * - 0x05
     - ``DROP_COUNT``
     - WC
     - 0x0000
     - dropped bursts, saturating at 0xFFFF
   * - 0x06
     - ``DISCARD_COUNT``
     - WC
     - 0x0000
     - discarded LLR pairs, saturating at 0xFFFF
   * - 0x07
     - ``BURST_COUNT``
     - WC
     - 0x0000
     - ended bursts, saturating at 0xFFFF
   * - 0x08
     - ``OWED``
     - RW
     - 0x0000
     - [3:0] replies owed by the decoder, saturating at 15
   * - 0x10
     - ``TAU_PRIOR``
     - RW
     - 0x0000
     - timing offset, samples, signed, LSB 2\ :sup:`-11`
   * - 0x11
     - ``RHO_PRIOR``
     - RW
     - 0x0000
     - timing rate, samples per symbol, signed, LSB 2\ :sup:`-17`
   * - 0x12
     - ``THETA_PRIOR``
     - RW
     - 0x0000
     - phase, binary angle of one turn, LSB 2\ :sup:`-16` turn
   * - 0x13
     - ``OMEGA_PRIOR``
     - RW
     - 0x0000
     - frequency, turns per symbol, signed, LSB 2\ :sup:`-18`
   * - 0x14
     - ``PT00``
     - RW
     - 0xBC00
     - prior variance of the timing offset, samples\ :sup:`2`, reset 0.5
   * - 0x15
     - ``PT11``
     - RW
     - 0x7032
     - prior variance of the timing rate, (samples a symbol)\ :sup:`2`,
       reset 1.0002 x 10\ :sup:`-6`
   * - 0x16
     - ``PP00``
     - RW
     - 0xA91F
     - prior variance of the phase, turns\ :sup:`2`, reset 0.020004
   * - 0x17
     - ``PP11``
     - RW
     - 0x7032
     - prior variance of the frequency, (turns a symbol)\ :sup:`2`,
       reset 1.0002 x 10\ :sup:`-6`
   * - 0x18
     - ``QT0``
     - RW
     - 0x62B6
     - process noise of the timing offset, samples\ :sup:`2`,
       reset 1.0000 x 10\ :sup:`-7`
   * - 0x19
     - ``QT1``
     - RW
     - 0x2066
     - process noise of the timing rate, (samples a symbol)\ :sup:`2`,
       reset 1.0001 x 10\ :sup:`-12`
   * - 0x1A
     - ``QP0``
     - RW
     - 0x7032
     - process noise of the phase, turns\ :sup:`2`, reset 1.0002 x 10\ :sup:`-6`
   * - 0x1B
     - ``QP1``
     - RW
     - 0x2D7F
     - process noise of the frequency, (turns a symbol)\ :sup:`2`,
       reset 9.9973 x 10\ :sup:`-12`
   * - 0x1C
     - ``RT``
     - RW
     - 0xAE66
     - measurement noise of the timing error, samples\ :sup:`2`, reset 0.049988
   * - 0x1D
     - ``RP``
     - RW
     - 0x9C19
     - measurement noise of the phase error, turns\ :sup:`2`, reset 0.0020008

Registers 0x14 to 0x1D are RF16 words (Variance format, below). Their reset
words are the nominal setting, the nearest RF16 words to 0.5, 10\ :sup:`-6`, 0.02,
10\ :sup:`-6`, 10\ :sup:`-7`, 10\ :sup:`-12`, 10\ :sup:`-6`,
10\ :sup:`-11`, 0.05 and 0.002. The error units of RT and RP are given with
the detector in the algorithm notes, and the ranges over which the covariance
is shown sound are given there too.

Status bits
~~~~~~~~~~~

- ``LLR_COUNT``: an LLR wait ended with a count other than N.
- ``LLR_TIMEOUT``: an LLR wait timed out.
- ``DROP_BUSY``, ``DROP_LENGTH``: a burst was dropped for want of a buffer,
  or for its length.
- ``BURST_DONE``: a burst ended after all four iterations.
- ``BUSY``: a burst has started its iterations and not ended. ``LOADED``: a loaded burst waits for its turn.
  ``LLR_WAIT``: an LLR wait is open.

Variance format
~~~~~~~~~~~~~~~

Variance registers use a 16-bit floating format (RF16). With E = bits [15:10]
and f = bits [9:0], the value is (1024 + f) x 2\ :sup:`E-58` for E from 1 to
63, and 0 for E = 0. E = 48 covers [1, 2), and the range runs from
2\ :sup:`-47` to just under 2\ :sup:`16`. The update engine and the
smoother convert the iteration's copy exactly to their internal float.


Register port
-------------

The host is the master of a four-phase handshake on cfg_clk:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``. It keeps all four stable until ``reg_ack`` rises.
2. The copy performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the same edge while ``reg_ack``
   stays high.
3. The master drops ``reg_req``.
4. The copy drops ``reg_ack``. The master may raise the next request in the
   next cycle.

Inside, the cfg side captures the address, data and direction into held
registers, which are not reset, and sends a request level to the core through
a two-flop synchronizer. The core performs the access in one cycle, captures
read data into a held register, and returns an acknowledge level through a
two-flop synchronizer. The cfg side lowers its request level as it raises
``reg_ack``, so the core does not repeat an access that was acknowledged. It
takes the next request only after the acknowledge level has fallen again.

Let e0 be the cfg_clk edge at which ``reg_req`` is first sampled high.
``reg_ack`` rises at edge e0+5 whatever the phase of the two clocks. A
synchronizer that resolves late can delay it by one edge, and the two together
by two edges, to e0+7. It falls at the edge after the one at which ``reg_req``
is first sampled low. With a master that samples ``reg_ack`` at each cfg_clk
edge and changes ``reg_req`` after it, an access takes 10 to 12 cfg_clk
cycles (about 220 ns), as derived in the `plan <plan.rst>`__. A master that
answers within the cycle needs two cycles fewer. For such a master,
``reg_ack`` can rise one edge later, up to e0+8, when the acknowledge
synchronizer resolves late on the fall of the previous level.


Resets
------

Both resets are active low, asserted asynchronously, and released through a
two-flop synchronizer in their own domain. Each also enters the other domain
through a two-flop synchronizer, on assertion and on release, and is used
there only as a synchronous clear of the register port handshake. No reset
clears a flop of the other domain asynchronously.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` returns the whole core to reset: registers, counters, ``OWED``,
both buffers, the sequencer and all passes. The pass-through is emptied, and
words in it are lost. While the core is in reset, ``feed_in_ready``,
``feed_out_valid``, ``sym_out_valid`` and ``llr_in_ready`` are low. The ready
outputs rise within four core_clk cycles after ``core_rst_n`` rises. The feed
is then taken to be at a boundary.

On the cfg side, the synchronized core reset clears the acknowledge
synchronizer, and no request is passed on while the core is seen in reset. A
request that the master holds is passed on once the core is out of reset.

Cfg reset alone
~~~~~~~~~~~~~~~

``cfg_rst_n`` clears the cfg side of the register port, and ``reg_ack``
falls. In the core, the synchronized cfg reset clears the request
synchronizer and the handshake state. Nothing else in the core is touched:
bursts, passes, streams and registers carry on. The master is expected to
drop ``reg_req`` during the reset. A request still held when the cfg side
leaves reset is taken as a new access.

Both together
~~~~~~~~~~~~~

Both resets asserted together clear everything above. They can be released in
either order. The cfg side takes no request until it sees the core out of
reset.

Soft reset
~~~~~~~~~~

``CONTROL.SOFT_RESET`` is a level. While it is 1:

- the sequencer, the update engine, the smoother, the output pass and the
  LLR wait are held clear;
- both buffers are free, any burst that was loading, loaded or iterating is
  abandoned without being counted, and no word is captured;
- ``sym_out_valid`` falls even without a transfer, so the decoder sees a
  burst without its last symbol. It falls at the first core edge after the
  write that sets the bit takes effect, and a symbol may still be transferred
  at that edge;
- ``llr_in_ready`` stays high and all pairs are discarded.

If a wait was open when the soft reset began, ``OWED`` adds 1. Registers,
counters and ``OWED`` are kept, and the pass-through runs on. When
``SOFT_RESET`` returns to 0, capture resumes from the next boundary.

Minimum length and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 100 ns (5 cfg_clk cycles, 11.5
core_clk cycles), with both clocks running. Assertion clears its domain at
once. The other domain needs up to three of its edges to see the reset
through its synchronizer and one more to apply the clear. For a core reset
seen by the cfg side that is at most 4 x 20 = 80 ns, and for a cfg reset seen
by the core at most 4 x 8.695 = 35 ns. Both clears therefore take effect
while the reset is still asserted.

A port takes no transfer while the logic behind it is in reset. An access
offered in the first cycle after a reset ends simply waits: the stream ready
outputs are low until the core is out of reset, and a held ``reg_req`` is
taken once both sides are out of reset.


Where requests meet
-------------------

Edges in these rules are core edges. The core takes a register access at the
third core edge after e1. A read returns the values that stand after that
edge, and a write takes effect at the next. A pair transferred at edge t
changes ``OWED``, ``LLR_WAIT`` and ``DISCARD_COUNT`` at edge t+1, and the
transfer of symbol 0 opens a wait at t+1. A feed word transferred at edge t
changes ``DROP_COUNT``, ``DROP_BUSY``, ``DROP_LENGTH`` and ``LOADED`` at
t+2, or ``BUSY`` when it completes a load while no burst iterates. A burst
ends at the first edge after the transfer of its last symbol, or of the pair
marked last that makes a count error (of the iteration's last symbol if the
output pass is still running), and at t + 16T + 2 by time-out, with t and T
as under LLR wait. At that edge its buffer is freed, ``BUSY``, ``LOADED``,
``LLR_WAIT``, ``BURST_DONE`` or the error bit, ``OWED`` and ``BURST_COUNT``
change, and a loaded burst starts its iterations.

Register access cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With e0 as under Register port, e1 is the next edge, at which the port
passes the request on if both sides are out of reset, and a0 is the edge at
which ``reg_ack`` rises. No write is performed in part, and ``reg_ack`` rises at most once for each request.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - reset asserted
     - cfg reset alone
     - core reset alone
   * - before e1
     - Not performed.
     - Performed once after the core leaves reset, since the master still
       holds the request. A read returns the value after reset.
   * - from e1 to a0
     - Performed whole or not at all, depending on whether the core had taken
       the request before it saw the reset. No ``reg_ack``.
     - If the core had not yet performed it, as in the row above. If it had,
       either it is acknowledged as performed before the reset (a read returns
       the value before reset, a written value is then cleared), or it is
       performed once more after the core leaves reset.
   * - from a0 on
     - Performed. ``reg_ack`` falls with the reset.
     - Performed before the reset. ``reg_ack`` completes normally.

Other cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - LLR pair outside a wait, or while ``OWED`` > 0
     - Discarded and counted. A pair marked last subtracts 1 from ``OWED``
       if it is above 0.
   * - Late pairs of a burst abandoned by a time-out or soft reset
     - Discarded through each owed last, so the next reply is aligned.
   * - ``CARRIER`` written during a load
     - The load is abandoned, not counted, and its buffer freed. Bursts
       already loaded or iterating carry on. The copy skips to the next last
       word of the new carrier.
   * - ``CAPTURE`` cleared during a load
     - The load is abandoned, as for a ``CARRIER`` write.
   * - Feed word at the edge a ``CARRIER`` or ``CAPTURE`` write takes effect
     - The write comes first. The word is not captured, and a last word of the
       carrier as written ends the skip that the write starts.
   * - Burst with no free buffer at its first word
     - Dropped whole, ``DROP_BUSY``. A buffer freed at the same edge may or
       may not be used.
   * - Burst over 512 symbols
     - Dropped whole at its 512th word, ``DROP_LENGTH``.
   * - Counter or status read while it changes
     - Either the value before or after the change is returned.
   * - W1C of a sticky bit at the edge it is set
     - The set wins, and the bit reads 1.
   * - Counter written at the edge it increments
     - Both take effect, and the counter reads 1.
   * - ``OWED`` written at the edge it changes
     - The write wins.
   * - Prior or noise written at an iteration start
     - Either value is used for that iteration.
   * - Soft reset at the edge a burst ends
     - Either the burst ends normally, or it is abandoned.
   * - LLR pair marked last at the time-out edge
     - As given under LLR wait, either outcome in the two-cycle window.
