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
- Every copy in a row takes the same orientation. The macro is signed off as
  placed (R0), with the feed flowing west to east. Each ``feed_out_*`` pin
  mirrors its ``feed_in_*`` pin across the macro, so a row of copies that are
  all mirrored about the vertical axis (MY) abuts too, with the feed flowing
  east to west, and so does a row all flipped about the horizontal axis (MX)
  or turned by 180 degrees. A copy turned by 90 degrees would run its rows
  and its memories across the chip's rows and cannot be placed.

Feed hop timing
~~~~~~~~~~~~~~~

Both halves of an abutted hop are budgeted at 4.5 ns outside. As the
`plan <plan.rst>`__ derives, the hop then leaves 0.565 ns of the cycle, which
is what the chip may spend on the difference in core_clk arrival between the
clock pins of neighbouring copies.
Hold across the hop depends on the minimum delays of both halves, which the
chip checks with the Liberty models. ``make feed-hop`` times a row of two
copies from the models alone, one model a session, with the pins abutted and
no wire between them, the clock reaching both copies' clock pins at the same
moment, and the block's own uncertainties (0.26 ns setup, 50 ps hold) and 5%
derates. Each output then drives the other copy's pin capacitance from the
model. On release 1.4's functional models (the layout of commit
``9db7b5e``) it gives these slacks:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - path
     - setup, slow
     - hold, slow
     - setup, typical
     - hold, typical
     - setup, fast
     - hold, fast
   * - ``feed_out_data`` to ``feed_in_data``
     - 5.297 ns
     - 1.536 ns
     - 6.569 ns
     - 0.885 ns
     - 7.274 ns
     - 0.528 ns
   * - ``feed_out_valid`` to ``feed_in_valid``
     - 6.140 ns
     - 1.610 ns
     - 7.070 ns
     - 0.935 ns
     - 7.581 ns
     - 0.564 ns
   * - ``feed_in_ready`` back to ``feed_out_ready``
     - 4.629 ns
     - 1.636 ns
     - 6.201 ns
     - 0.943 ns
     - 7.048 ns
     - 0.579 ns

The worst data bit is ``feed_in_data[34]`` for hold and ``feed_in_data[9]``
for setup. A hold slack is how much later core_clk may reach the receiving
copy than the sending one, wire delay between the pins included on the
favourable side; the receiving copy is the east one for the words and the
west one for the ready. The clock arrivals of neighbouring copies may
therefore differ by up to 0.528 ns either way at the fast corner, which is
close to the 0.565 ns that the budgets leave. At the slow corner the words'
hop uses 3.138 ns of the 8.435 ns left after the setup uncertainty, so the
4.5 ns budgets of the two halves are conservative. The shift models give the
same hold slacks within 1 ps, and setup slacks larger by the longer period.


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

Both mode constraints limit the transition on every clock path inside the
copy to 0.15 ns, and the routed tree meets it at every pin and corner
(0.145 ns at the slow corner with the fill, ``clkbuf_0__00399_/A``, on the
release 1.4 layout, by ``make clock-check``). Sign-off drives every input, the clock pins
included, from an ``sg13g2_buf_4``, so the chip's edge at a clock pin should
be no slower than that cell's into the pin's load.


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

Antennas
~~~~~~~~

Every signal pin of ``suleja_cas.lef`` carries its antenna figures, as the
router writes them into the abstract. They let the chip's router check the
nets that cross the macro edge and add its own diodes to them. The supply
pins carry none. The figures below are those of release 1.4's LEF (the
layout of commit ``9db7b5e``).

- Each input gives the gate area that its net reaches inside the macro
  (``ANTENNAGATEAREA``, model ``OXIDE1``). The value is given for the layer at
  which the gates join the pin (``test_mode``: 0.8138 um2 at Metal5). Where
  gates join on two layers the values are cumulative; in release 1.4 every
  input's gates join on one layer.
- Each output gives the diffusion area of its driver (``ANTENNADIFFAREA``).
- Every pin gives the metal area that joins it inside the macro per layer
  (``ANTENNAPARTIALMETALAREA``), and the cut area where it has vias
  (``ANTENNAPARTIALCUTAREA``). Each input
  gives the ratio that it has already reached inside the macro
  (``ANTENNAMAXAREACAR``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - pins
     - range
   * - gate area, inputs
     - 93
     - 0.1092 um2 (60 pins, for example ``feed_in_data[0]`` and
       ``reg_addr[0]``) to 1.4508 um2 (``core_clk``)
   * - diffusion area, outputs
     - 89
     - 0.7086 um2 on every output
   * - diffusion area, inputs
     - 0
     - no input has a diode

``make lef-check`` sums the cell LEF figures over every instance pin on each
pin's net in the routed database and requires the gate and diffusion area of
every signal pin in the LEF to equal them within 0.0005 um2. It fails on a
signal pin without its figures. The same check holds each ``feed_out_*`` pin
to its ``feed_in_*`` pin in layer, offset along the edge, width and depth,
with ``feed_in_*`` on the west edge and ``feed_out_*`` on the east, and
fails on any pin or obstruction on TopMetal2. ``make lef-check-fault`` gives
it three broken copies (``llr_in_valid`` without its figures,
``feed_out_data[3]`` moved by one track, an obstruction on TopMetal2), and
each fails on its own fault alone.

We put no diode on the inputs. The kit allows a cumulative metal area of 200
times the gate area on a net without a diode, and 20 times for the cuts
(the technology LEF, and rules Ant.b and Ant.d of the SG13G2 layout rules,
section 7.1). A diffusion of about 0.16 um2 or more on the net raises the metal
limit to 3,200 times in the LEF and 20,000 times in the rules. At the
minimum width of 0.2 um on Metal2 to Metal5, this allows the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - input
     - gate area
     - metal allowed
     - wire length at 0.2 um
   * - smallest (``feed_in_data[0]`` and 59 more)
     - 0.1092 um2
     - 21.8 um2
     - 109 um
   * - largest (``core_clk``)
     - 1.4508 um2
     - 290 um2
     - 1,451 um

Inside the macro, some inputs have already spent most of this. In release
1.4 the largest ratio is 197.7 on ``feed_in_data[14]`` at Metal3, its pin's
layer, which leaves 0.25 um2 of metal, about 1.3 um of minimum-width wire,
that the chip's route may add to the net before it joins a driver or a
diode. The next are 184.1 on ``sym_out_ready`` at Metal5, 169.6 on
``feed_in_data[9]`` at Metal3 and 167.2 on ``llr_in_data[12]`` at Metal4,
which leave about 17, 17 and 30 um. In the row, ``feed_in_data[14]`` of
every copy but the first abuts its neighbour's output and needs nothing; on
the first copy the chip's route should reach its driver within that wire,
or the chip's router puts a diode beside the pin. Every input is driven at the
chip by a cell output whose diffusion protects the net once the route joins
it (0.39 um2 for the kit's tie-high cell, 0.7086 um2 for the macro's own
outputs). The feed pins abut the outputs of the neighbouring copy, and the
``feed_out_ready`` of the last copy is tied high. A diode is therefore
needed only where the chip's route reaches a pin on or above the layer of
its gates before it joins its driver. The chip's router finds these nets
from the LEF figures and can place its diode beside the pin.

Fill and density
~~~~~~~~~~~~~~~~

The macro is delivered filled. The fill stage of the flow swaps fillers for
decoupling cells where no wire stops it, draws Activ fill where no cell
stands, and draws metal fill on Metal1 to Metal5 and round the straps on
TopMetal1 (doc/floorplan.rst, Fill, with the kit's rules and the targets).
TopMetal2 stays empty. The abstract still blocks Metal1 to TopMetal1 over the
whole outline, so the chip adds no fill inside the macro. ``make density``
measures the filled GDS, with the memories' layout merged, against the kit's
density rules (its rule values, windows of 800 um stepped by 400 um, the last
ending on the outline). On the release 1.4 layout (runs/26_relayout.rst):

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 18

   * - layer
     - over the outline
     - kit's limit
     - windows, min to max
     - kit's window limit
   * - Activ
     - 37.5%
     - 35 to 55%
     - 35.7 to 38.8%
     - 25 to 65%
   * - GatPoly
     - 22.9%
     - at least 15%
     - 19.6 to 23.6%
     - none
   * - Metal1
     - 38.4%
     - 35 to 60%
     - 37.6 to 38.7%
     - 25 to 75%
   * - Metal2
     - 36.7%
     - 35 to 60%
     - 28.0 to 38.1%
     - 25 to 75%
   * - Metal3
     - 38.1%
     - 35 to 60%
     - 29.6 to 39.9%
     - 25 to 75%
   * - Metal4
     - 42.0%
     - 35 to 60%
     - 33.2 to 45.5%
     - 25 to 75%
   * - Metal5
     - 48.4%
     - 35 to 60%
     - 34.7 to 58.5%
     - 25 to 75%
   * - TopMetal1
     - 34.8%
     - 25 to 70%
     - 30.5 to 36.1%
     - none
   * - TopMetal2
     - 0%
     - 25 to 70%
     - 0%
     - none

Every layer that the macro draws is within the kit's limits over the
outline and in every window, and the kit's density rules run in every whole
sign-off on the filled GDS. There they pass on every layer but TopMetal2,
and the deck's figures over the outline equal the table's to the hundredth.
(On release 1.1 the deck read Metal1 at 89.97% and GatPoly at 125%: the GDS
stream had placed each memory's array 97 to 200 times over, and the deck
added up the copies; runs/20_lvs_memory.rst.) The table is ``make
density``'s, on the merged layout. The thinnest margin is Metal2, 1.67 points over
its minimum of 35%, with its lowest window at 27.97%: its fill is limited by the pin access and short jogs of
the routing in the logic column, and the windows that take in the memory
column are the highest on Metal2 to Metal4, since the memories draw those
layers at about 41% of their area. TopMetal2 is empty by the hand-off
sheet; the kit's deck fails the block on its global minimum of 25%, which
is a rule of the whole chip (signoff/pending).

What the chip still fills:

- TopMetal2, over the whole row, to the kit's 25 to 70%;
- the space between and round the copies, and everything outside them, on
  every layer; the macro's fill keeps 1.0 um (TopMetal1 1.5 um) from its
  outline, so abutted copies leave a 2.0 um strip at each joint that nobody
  fills, under 0.3% of any 800 um window.

A window that straddles two abutted copies covers the east part of one copy
(the logic column) and the west part of the next (the memory column), and its
density is the mean of the two parts weighted by their areas. Each part is
inside the macro's own windows, whose lowest and highest values are in the
table, so such a window lies between those values on every layer but
TopMetal2. This follows from the figures; no two-copy layout was measured.

A later metal-only change must treat the fill as part of the routing it
sits beside. The fill is drawn into the GDS alone, never into the routed
database, so a change is made on the database of the stage before fill
(``eco.odb``, or ``route.odb`` ahead of the routed repair), and ``make final``
then swaps the fillers again, streams the GDS and draws the whole fill anew
round the changed wires (``scripts/fill.py``); no fill from the earlier
layout is kept. The chip's own fill round the macro is not touched.

Power and IR drop of the filled layout. Sign-off extracts the routed
database, which holds the decoupling cells but not the fill. On release 1.4
(runs/26_relayout.rst) it measures 30.99 mW at the typical corner, of which
leakage 0.042 mW with the decoupling cells, and a static drop of 0.041% on
VDD (0.492 mV) and 0.036% on VSS (0.432 mV). ``make fill-power`` measures
what the fill adds, with the sign-off workload's activity, on one extraction
of the layout without fill and one that counts the fill as grounded wiring:
30.948 mW without and 31.247 mW with the fill (+0.299 mW, 0.96%), all of it
switching power. The 536 pins of memory read data get no activity there and
are left out of both, so the filled macro takes about 31.25 mW. The static
drop follows the current, so with the fill it is about 0.042% on VDD: scaled
from the power, not run.

The rows take 40,918 decoupling cells, all ``sg13g2_decap_8``, and Metal1
fill keeps 1.0 um from the memories, as the other layers do
(doc/floorplan.rst, Fill).

Static IR drop
~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail holds from the macro's supply
pins inward. The chip's drop up to those pins adds to it, so the chip's grid
must keep its share within whatever the chip allows in total less the
macro's measured drop. On the release 1.4 layout sign-off measures 0.041% on
VDD (0.492 mV) and 0.036% on VSS (0.432 mV), with both rails fed at their 21
TopMetal1 pins (runs/26_relayout.rst). The chip may therefore spend nearly
all of its allowance outside the macro.

Power
~~~~~

One copy takes 30.99 mW at the typical corner (1.2 V, 25 C) on the bench's
workload run, which loads a burst, runs its four iterations and returns its
LLRs (83,592 core_clk cycles), with core_clk at 115 MHz and cfg_clk at
50 MHz, on the release 1.4 layout without fill (runs/26_relayout.rst). The
activity comes from that simulation without cell delays, so glitch power is
not counted. Eight copies take about 248 mW, and about 250 mW with the
fill.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - part
     - mW
   * - internal
     - 21.50
   * - switching
     - 9.44
   * - leakage
     - 0.04
   * - of which the clock network
     - 5.66
   * - of which registers, spare flops included
     - 13.17
   * - of which logic
     - 8.05
   * - of which the five memories
     - 4.12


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
- An access takes about 220 ns, so the register port suits set-up and
  status, not data.
- The counters saturate at 0xFFFF and are cleared by any write.

Scan test
---------

``make scan-description`` writes ``suleja_cas_scan.txt`` and
``suleja_cas_scan.def`` from the walk of the delivered netlist
``suleja_cas.v``, the same walk as the scan shift check, so the names are
those of the netlist. The text file contains three header lines (design,
netlist, shift period of 40 ns), a table of the pins that must be held during
shift, and a table of the chains. Columns are separated by spaces, and no
name contains a space. The figures below are release 1.4's (the layout of
commit ``9db7b5e``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - pin
     - level
     - flops that depend on it
   * - ``scan_en``
     - 1
     - 4,951, every scan enable
   * - ``test_mode``
     - 1
     - 899, whose reset it takes straight from the pin
   * - ``core_rst_n``
     - 1
     - 894
   * - ``cfg_rst_n``
     - 1
     - 9

The levels are read from the netlist. The scan enable and the reset of every
flop on a chain are traced to a pin through buffers, inverters and the reset
bypass muxes with ``test_mode`` high. The description is not written if a
flop is held in reset or its scan enable comes from logic.

Each chain row gives the chain number, its ``scan_in`` and ``scan_out`` bits,
its clock and edge, its length in flops, whether it inverts, and its first
flop (next to ``scan_in``) and last flop (next to ``scan_out``). A bit driven
on ``scan_in`` appears on ``scan_out`` after as many rising clock edges as the
chain has flops. Chains 0 to 6 are on core_clk (696 flops each, 694 on chain
6), and chain 7 is on cfg_clk (81 flops). The 71 spare flops are on the
chains like every other flop (doc/floorplan.rst, Spare cells). The scan shift check shifts the
core_clk chains with cfg_clk stopped and then chain 7 with core_clk stopped.

The DEF file contains one ``SCANCHAINS`` section with the full order of every
chain (``+ ORDERED``, scan input ``SCD``, output ``Q``), from
``scan_in[n]`` to ``scan_out[n]``. The chains are grouped by clock in the
partitions ``core_clk`` and ``cfg_clk``. Instance names follow the DEF of the
layout, with brackets escaped.


Metal-only changes
------------------

The macro carries spare cells in its base layers (doc/floorplan.rst, Spare
cells), so that a functional fix found after tape-out changes only metal
and via masks. Since the eight copies are one macro, a patched macro GDS
replaces all of them, and its LEF, pins and power grid stay as they are.

``make views`` writes the spare map ``suleja_cas_spares.txt`` from the
final DEF. Each line gives one spare cell: its instance name in the
netlist and the DEF, its kind (nand2, nor2, inv, aoi21, oai21, or2, mux2,
xor2, buf, flop, tielo or tiehi), its master, its cluster number, the lower
left corner of its outline in um and its orientation. The spares are in the
delivered netlist ``suleja_cas.v`` under the same names, with every input on
a tie cell of their cluster and the outputs open, so the chip's netlist and
timing models count them as they stand. A change is made as follows:

- Synthesize the changed RTL and list the gates the change needs. Take the
  spares of those kinds from the map, from the clusters nearest the
  registers concerned; every register lies within 150 um of a cluster
  (135.8 um at most in release 1.4).
- In a copy of the routed database, disconnect each chosen spare's inputs
  from its tie net, connect them and its output to the functional nets, and
  leave the unused spares as they are. A spare flop keeps its clock, scan
  enable and scan input; D, the reset (to its domain's reset net) and the
  loads of Q are reconnected, so the clock tree and the scan chains do not
  change.
- Reroute only the changed nets, with the cells, their places and every
  base layer held, and redraw the fill of the metal layers round them.
- Prove the patched netlist equal to the changed RTL, and run sign-off with
  the base layers frozen against this release.

One spare level, with the weakest spare and its wires, costs up to about
0.66 ns at the slow corner at the full 150 um, so a patch of one or two
levels fits on most paths.

Release 1.4
~~~~~~~~~~~

Release 1.4 is a new layout on every mask, from RTL that holds each
multiplier lane's operand B register between operations and ends a burst at
one edge for every observer (doc/release_notes.rst). The outline, the pins
and their layers, the macro placement and the power grid's plan are release
1.2's, and the DEF's pins are identical to release 1.2's, so the LEF
abstract keeps release 1.2's pins. The cells, the clock tree, the scan
chains and the spares are new, and the Liberty models are re-extracted. A
chip built on release 1.2's views takes release 1.4's netlist, LEF, Liberty,
SPEF and GDS together.

The models of the two releases have the same 706 functional and 711 shift
arcs, and most of them moved (runs/28_views_against_1_2.rst, from ``make
views-compare`` on release 1.2's views rebuilt from its commit). At the slow
corner the clock-to-output delays of ``sym_out_data`` and ``sym_out_valid``
are up to 0.82 ns shorter, those of ``feed_out_data`` up to 0.61 ns shorter,
and those of ``scan_out``, ``llr_in_ready``, ``reg_rdata`` and ``reg_ack``
0.28 to 0.56 ns longer; input setup and hold arcs moved by up to 0.28 ns.
At the fast corner the moves are about a third of these. The feed hop's
hold slack at the fast corner is 0.528 ns, against 0.596 ns with release
1.2's models. A chip timed with release 1.2's models must therefore be timed
again with release 1.4's.

Release 1.3, a metal-only change on release 1.2's base layers, was built but
not released. Release 1.4 carries its change in the RTL.


Netlist simulation
------------------

The final netlist simulates with the kit's Verilog cell and memory models
at zero delay in the simulator of tools/README.rst, from an unknown start.
``make netlist-bench`` runs every run of the top-level testbench on it, and
all 17 pass on the release 1.4 final netlist in about 29 s; they pass on
the synthesized netlist as well. ``make netlist-bench-fault`` ties the data input
of the core reset synchronizer's first flop low in a copy, and the bench
must then fail.

Two other simulators were seen to fail on these models, not on the design.
Verilator never drives the delayed reset net that the kit's flops take from
their recovery check, so every reset flop stays in reset, and the bench
script (``tests/run_bench.sh`` with ``DESIGN_FILES`` set to a netlist) fails
for that reason. Icarus at zero delay loses a bit behind two or more clock
buffers. tools/README.rst gives the smallest case of each. A timing
simulation with delays from the layout is not delivered.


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
   * - ``suleja_cas_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the scan shift mode at each corner
   * - ``suleja_cas_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed design at each corner
   * - ``suleja_cas_func.sdc``, ``suleja_cas_shift.sdc``
     - constraints of each mode as they apply to the final netlist, with
       the port budgets tied to a named register clock pin
   * - ``suleja_cas_scan.txt``, ``suleja_cas_scan.def``
     - the eight scan chains and the pin levels of shift (Scan test)
   * - ``suleja_cas_spares.txt``
     - the spare map: every spare cell's instance name, kind, master,
       cluster and place (Metal-only changes)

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

The chip reads ``suleja_cas_<corner>.lib`` (library ``suleja_cas_<corner>``)
when it times the functional mode, and ``suleja_cas_shift_<corner>.lib``
(library ``suleja_cas_shift_<corner>``) when it times scan shift at 25 MHz
with ``scan_en`` and ``test_mode`` high. The cell is ``suleja_cas`` in both.
The shift models agree with the functional ones to within 0.33 ps except at
the reset pins: with ``test_mode`` high the resets reach the clear pins
directly, so their recovery arcs change (``core_rst_n`` from -0.73 ns to
+5.36 ns at the slow corner) and five reset arcs appear only in shift. The
functional inputs keep their setup and hold arcs in shift, since the cells'
checks at the D pin do not depend on the scan enable.

Each model is written in a timer session of its own, with only that corner's
libraries and parasitics loaded. With several corners loaded, the
fast model would take the slow corner's clock-to-output delays and hide hold
misses at the chip.

The models are written from each mode's constraints with the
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

Release 1.4 layout, commit ``9db7b5e``:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 40 18

   * - mode
     - corner
     - arcs
     - worst
     - at
     - largest difference, any arc
   * - func
     - slow
     - 706
     - 0.100%
     - ``feed_out_data[35]`` clock-to-output, late, fall
     - +2.88 ps
   * - func
     - typical
     - 706
     - 0.107%
     - ``reg_rdata[12]`` clock-to-output, late, rise
     - -1.92 ps
   * - func
     - fast
     - 706
     - 0.157%
     - ``scan_out[6]`` clock-to-output, late, rise
     - +2.23 ps
   * - shift
     - slow
     - 711
     - 0.100%
     - ``feed_out_data[35]`` clock-to-output, late, fall
     - +2.89 ps
   * - shift
     - typical
     - 711
     - 0.107%
     - ``reg_rdata[12]`` clock-to-output, late, rise
     - -1.92 ps
   * - shift
     - fast
     - 711
     - 0.157%
     - ``scan_out[6]`` clock-to-output, late, rise
     - +2.22 ps

Each functional model has 176 setup, 174 hold and 356 clock-to-output
values, and each shift model 181 setup, 174 hold and 356 clock-to-output.
The worst arc is the one with the largest difference as a share of its
figure; the last column gives the largest difference in picoseconds, at any
arc.
Every model passes. A port other than the clocks, ``scan_en`` and
``test_mode`` that has no setup or delay arc in either view fails the check,
and so do a missing mode or corner and figures of another mode or corner.

``make views-check-fault`` scales the clock-to-output tables of one pin in a
copy of one model of each mode by 1.05: ``feed_out_valid`` in the functional
slow model and ``reg_ack`` in the shift fast model (``build/views/fault``).
The check must then fail on exactly those four arcs of each, and it does, at
4.99% to 5.12%.
