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
chip checks with the Liberty arcs. The models of the run 7 layout give these
figures for the hop between two copies on one clock arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest ``feed_out`` clock-to-output
     - largest ``feed_in`` hold
     - latest ``feed_out`` clock-to-output
     - largest ``feed_in`` setup
   * - fast
     - 0.956 ns (``feed_out_data[19]``)
     - 0.406 ns (``feed_in_data[35]``)
     - 1.222 ns
     - -0.266 ns
   * - slow
     - 2.371 ns
     - 0.984 ns
     - 3.181 ns (``feed_out_data[2]``)
     - -0.633 ns (``feed_in_data[7]``)

At the fast corner, with the 5% early derate on the clock-to-output and the
50 ps hold uncertainty, the hop holds with about 0.45 ns. This is how much
later core_clk may reach the receiving copy than the sending one, wire delay
between the pins included on the favourable side. At the slow corner the
hop uses about 2.7 ns of the 8.435 ns left after the setup uncertainty, so
the 4.5 ns budgets of the two halves are conservative.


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
macro's measured drop. Sign-off measures 0.030% on each rail (0.36 mV) at
30.43 mW, the workload's power at the typical corner, with both rails fed at
their 21 TopMetal1 pins (runs/9_clean_signoff.rst). The chip may therefore
spend nearly all of its allowance outside the macro.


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

``make views`` writes the views into ``build/views`` from the routed layout
as it stands (``build/flow/final.*``). It never starts a layout stage, so
``make final`` must come first.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``suleja_cas.gds``
     - the final GDS, with the SRAM macros merged in. The top cell is
       ``suleja_cas``.
   * - ``suleja_cas.lef``
     - abstract of the routed database, 1,276.8 by 1,659.84 um, with 182
       signal pins and the VDD and VSS straps on TopMetal1. Metal1 to
       Metal5 and TopMetal1 are blocked over the whole outline, and
       TopMetal2 is free.
   * - ``suleja_cas.v``
     - final netlist without supplies and without filler cells
   * - ``suleja_cas_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
   * - ``suleja_cas_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed design at each corner
   * - ``suleja_cas_func.sdc``, ``suleja_cas_shift.sdc``
     - constraints of each mode as they apply to the final netlist, with
       the port budgets tied to a named register clock pin

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - corner
     - cells
     - SRAMs
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - 1.12
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - 1.00
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - 0.88

The fast SRAM view is characterized at -55 C, since the PDK has no -40 C
view of the macros.

The parasitics come from one extraction with the PDK's reference rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, the same file as the
flow platform's). These rules are nominal only, and the PDK has no reference
rules for the other corners. Its Magic-derived minimum, nominal and maximum
sets do exist, but they split ground and coupling capacitance differently
from the reference set, so we take only their spread. Every capacitance,
ground and coupling, is scaled by the factor in the table, and resistance
stays nominal. The wire corners are therefore an estimate, and resistance
does not move with them. The sign-off timing uses the same rules and
factors.

Timing models
~~~~~~~~~~~~~

The macro is one flat level with no hardened block inside it, so its own
sign-off timing is the flat timing of everything under its pins. The chip
reads it only through the models below.

Each corner's model is written in a timer session of its own, with only that
corner's libraries and parasitics loaded. With several corners loaded, the
fast model would take the slow corner's clock-to-output delays and hide hold
misses at the chip.

The models are written from the functional constraints with the
``set_driving_cell`` lines left out (``constraints/suleja_cas_views.sdc``).
A driving cell would be counted into every arc, and the chip puts its own
drivers in front of the pins. The clocks are propagated, and the clock tree
delay is inside each arc. The clock pins carry the insertion delay as clock
tree path arcs.

The chip's timer should read the models as follows:

- Clock-to-output delays are written before derating. The chip's timer
  derates them like any cell delay, with the same 5% as the macro's own
  constraints.
- Setup and hold arcs already contain the derated paths inside the macro,
  since a timer does not derate a check.
- Each output pin's capacitance in the model is the capacitance of its net
  inside the macro. A timer adds it to the load outside, which is how the
  tables are indexed.
- The reset inputs have setup (recovery) arcs only, because their release is
  synchronized inside and their hold is not checked.

Port arcs against the macro's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` times the routed layout by itself at each corner, with
the same libraries, parasitics and constraints, and compares every port arc
of that corner's model with it. A port arc is an input's setup or hold
against its clock, a clock-to-output delay (early and late) or a
combinational delay. This design has no combinational arc. Rise and fall
count separately. The figures from the layout are:

- setup or hold: the worst endpoint of each clock, taken as the data delay
  from the port, less or plus the capture clock's delay from its own port,
  plus the register's setup or hold time;
- clock-to-output: the latest or earliest arrival at the port after the clock
  edge at the clock pin, before derating, as written in the model.

The tables are read at the conditions of that timing, which is zero
transition at every input and clock pin and the constraints' 20 fF at every
output.

The difference of each arc must be 3% or less of its figure from the layout.
A setup or hold arc is the difference of two delays and can lie near zero (a
hold arc of ``reg_wdata[8]`` is -0.01 ps at typical). For these arcs the 3%
is taken of the sum of the data delay, the clock delay and the register's
setup or hold time, each taken as a magnitude. An arc that is found in only
one of the two, a file that cannot be read, or no arcs at all fail the check.
The minimum pulse width, minimum period and clock tree path groups of the
clock pins are not compared.

Run 7 layout, commit ``fcb1014``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 42 18

   * - corner
     - arcs
     - worst
     - at
     - largest difference, any arc
   * - slow
     - 706
     - 0.107%
     - ``reg_rdata[0]`` clock-to-output, late, rise
     - +2.38 ps
   * - typical
     - 706
     - 0.089%
     - ``feed_out_data[30]`` clock-to-output, early, fall
     - -1.33 ps
   * - fast
     - 706
     - 0.117%
     - ``reg_rdata[4]`` clock-to-output, late, fall
     - +1.23 ps

Each corner has 176 setup, 174 hold and 356 clock-to-output values. Every
corner passes.

``make views-check-fault`` scales the clock-to-output tables of
``feed_out_valid`` in a copy of the slow model by 1.05
(``build/views/fault``). The check must then fail on those four arcs alone,
and it does, at 4.99% to 5.04%.

The Liberty models cover the functional mode only. The scan shift mode at
25 MHz is handed over as constraints.
