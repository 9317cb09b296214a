Floorplan
=========

The block is a rectangle 1,276.8 um wide and 1,659.84 um high, 1.3 times its
width. The five memories stand as horizontal strips in a column on the west
side, with their 784 um edge horizontal, and the logic fills a column about
470 um wide on the east, a band along the north edge and a larger band along
the south. Metal2 and Metal4 run vertically and Metal3 and Metal5
horizontally, so only Metal5 crosses a memory, and only from west to east.

Outline
-------

We sized the core from the first synthesis of the full design, at the slow
corner with the layout estimate of the synthesis tool, and froze it in
``flow/config.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - cells of the first synthesis
     - 39,012, of which 4,670 registers
   * - standard-cell area of the first synthesis
     - 551,266 um2
   * - scan flops in place of plain flops (4,670 x 14.5 um2)
     - 67,700 um2
   * - cells after the scan swap
     - 619,000 um2
   * - macros (2 x 93,181, 2 x 150,102, 45,309)
     - 531,875 um2
   * - core at 56% utilization
     - 2,055,000 um2
   * - core margin (x, y)
     - 10.08 um, 11.34 um (21 sites, 3 rows)

The die width W follows from (W - 20.16) (1.3 W - 22.68) = 2,055,000 um2,
which gives W = 1,276.2 um. We rounded it up to 1,276.8 um, a multiple of
1.2 um, so that 1.3 W also lies on the 5 nm grid. The core is then 1,256.64 by
1,636.74 um (433 rows), or 2,056,793 um2. The RTL has since moved by a few
hundred cells, and ``make check-floorplan`` prints the utilization of the
current netlist at the floorplan, which must stay within one point of 56%.
The outline stays as it is until RTL freeze.

Macro column
------------

The column stands flush on the west core edge. Each memory is found by its
wrapper instance name in ``flow/macros.tcl``, and the stack is built from the
top down.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - instance
     - orientation
     - y span (um)
     - faces
   * - ``u_burst0``
     - R0, pins down
     - 1,408.26 to 1,527.04
     - the burst channel
   * - ``u_burst1``
     - MX, pins up
     - 1,209.18 to 1,327.96
     - the burst channel
   * - ``u_means``
     - R0, pins down
     - 1,007.58 to 1,198.92
     - the means channel
   * - ``u_covs``
     - R0, pins down
     - 719.88 to 911.22
     - the covariance channel
   * - ``u_llrs``
     - R0, pins down
     - 432.18 to 623.52
     - the south band

The channels and bands are:

- North band, 121 um: register port, sequencer and the clock entry.
- Burst channel, 80 um: both burst macros face it. It holds the pass-through
  of the feed, the burst buffer's capture registers and write-hold cells.
- Means channel and covariance channel, 96 um each. The architecture planned
  80 um. At 80 um the global route overflowed at the mouth of the means channel
  (runs/2_channels.rst), so both 512-word channels were raised to 96 um.
- A gap of 10 um between ``u_burst1`` and ``u_means``, whose facing edges
  carry no pins. It holds no rows.
- South band, about 415 um, with the region east of ``u_llrs``: the output
  pass, the soft-symbol store and the decoder stream registers.

Every memory has a 5 um placement halo, and the rows under the memories and
their halos are cut. Metal2 and Metal4 are blocked in the die margin west of
the column, since that 10 um strip would otherwise be the only vertical route
past the memories, and the global router crowds it.

Pins
----

Pins are placed by ``flow/pins.tcl`` on tracks, 1 um long. West and east pins
use Metal3, north and south pins use Metal2.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - interface
     - edge
     - placement
   * - sample feed
     - west
     - ``feed_in_valid``, ``feed_in_data[0]`` to ``[35]``, ``feed_in_ready``
       from y = 1,337.28 um upward at a 1.68 um pitch, inside the burst channel
   * - feed copy
     - east
     - ``feed_out_*`` at exactly the offsets and layer of the ``feed_in_*`` pin
       of the same name, so that abutted copies join
   * - soft symbols
     - south
     - ``llr_in_*`` under ``u_llrs``, 4.8 um pitch
   * - symbols
     - south
     - ``sym_out_*`` under the logic column, 4.8 um pitch
   * - clocks, resets, test
     - north
     - ``core_clk`` and ``cfg_clk`` within 5 um of the middle of the edge,
       core-domain and test pins to the west of them
   * - register port
     - north
     - east of ``cfg_clk``, 4.8 um pitch

Power grid
----------

- Metal1 rails, 0.44 um, along every row.
- TopMetal1 straps, 4 um wide, a VDD and VSS pair every 60.48 um. They are also
  the block's supply pins.
- Metal5 straps, 2 um wide at a 24 um pitch, only over the memories. They cross
  every VDD!, VDDARRAY! and VSS! pin on Metal4 and end at the memory outline,
  so no strap runs along a channel and Metal5 stays free for the buses there.
- The rails join TopMetal1 by via stacks, and the memory straps join Metal4
  below and TopMetal1 above.

Nothing is drawn on TopMetal2, which stays free for the chip.

Scan chains
-----------

Flops are replaced by their scan twins after the floorplan (``sg13g2_dfrbpq``
by ``sg13g2_sdfrbpq``, ``sg13g2_dfrbp`` by ``sg13g2_sdfrbp``), with the scan
enable joined at once. After global placement eight chains are stitched by
location:

- Chains 0 to 6 take the core_clk flops in bands of equal count from north to
  south, and chain 7 takes the cfg_clk flops.
- Each chain is ordered nearest neighbour first from its ``scan_in`` pin.
- A chain ends on a flop that the reset of its own domain clears, since the
  last flop drives ``scan_out`` in functional mode too, and never on a
  synchronizer's first stage. A flop counts as one when the logic before its
  data pin reaches a reset pin, a flop of the other clock, or only constants.
- A buffer drives each ``scan_out`` pin, in place of the constant that the RTL
  ties it to.

The chain list is written to ``build/flow/scan_chains.txt``.

Clock tree
----------

Both clock pins enter at the middle of the north edge. The trees are built
after legal placement with clusters of at most eight sinks, since the kit's
fanout limit of 8 holds for clock pins too, and a skew limit of 0.3 ns.

No vertical wire crosses a memory, because Metal1 to Metal4 are blocked over
it and Metal5 runs east and west. A tree net with loads on both sides of a
memory therefore detours round the east end of the column, and in run 7 such
nets were 1,000 to 1,800 um long and gave the slow edges at their far loads.
The means channel, the burst channel and the band north of the column are
closed by memories on both sides, so each gets a tap buffer at its east
mouth that takes every clock pin inside it before the tree is built. The tree
builder balances the branch behind a tap against the rest, as it does behind
a clock gate, and no tree net spans a memory.

The memories' clock pins are left out of the tree. Built with them, the tree
clocked the memories about 175 ps ahead of the first register, and after
routing the skew at slow reached 0.673 ns. Each memory is instead hung on the
finished tree by an ``sg13g2_buf_8`` beside its clock pin, fed from the net
of the nearest leaf buffer that has a free fanout and no clock gate above it,
counting the way round the memories. Where no such leaf lies within 100 um,
as for ``u_burst1`` in the burst channel, a net one level further up serves,
and that memory is clocked one buffer ahead of its registers. The write hold
of the memories is met with delay cells.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Both mode constraints limit the transition on every clock path to 0.15 ns.
The value comes from what the clock pins accept at the slow corner:

- The memories' Liberty allows 0.595 ns at A_CLK and is characterized up to
  that slew. Their clock-to-output time grows by about 0.17 ps for each
  picosecond of clock slew between 0.107 and 0.192 ns, by 0.21 ps up to
  0.35 ns and by 0.35 ps beyond.
- The scan flops are characterized up to 2.5 ns, but their clock-to-output
  time grows by 0.44 ps for each picosecond of clock slew between 0.097 and
  0.174 ns (``sg13g2_sdfrbpq_1``, 24 fF load).
- Sign-off holds register and memory clock pins to 0.15 ns at the typical
  corner.

At 0.15 ns a flop's clock-to-output time is within about 25 ps of its value
at 0.097 ns and a memory's within 10 ps of its value at 0.107 ns, under a
tenth of the setup uncertainty of 0.26 ns. The limit holds at the slow
corner, where edges are slowest, so sign-off's typical limit is met with
margin. The limit
binds every pin of the tree: buffers, clock gates, the channel taps and the
memory clock pins.

The kit has one clock gate, ``sg13g2_slgcp_1``. A lone first buffer behind a
gate is moved beside it, so that the gate drives a few microns of wire, and
is lowered from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` where its own loads
allow. The tree nets are then sized on global-route parasitics, which see the
detours: every buffer whose loads see more than 0.12 ns is raised a size,
until none is.

On the routed design of release 1.4 (commit ``9db7b5e``), with the fill,
core_clk reaches its 4,875 sinks at 1.499 to 1.899 ns and cfg_clk its 81
sinks at 0.661 to 0.684 ns at the slow corner, inside the limits of 2.7 ns
of insertion delay and 0.6 ns of skew, and the slowest tree pin sees
0.145 ns (``make clock-check``, runs/26_relayout.rst).

Fill
----

The kit requires fill on every layer that carries a density rule, so that
etching and polishing see an even pattern (SG13G2 Layout Rules, sections
5.6, 5.9, 5.18, 5.23). The macro draws its own fill in the fill stage of the
flow, after the routed repair, on the routed database; TopMetal2 stays empty
for the chip. Values below are the layout rules' (SG13G2 Layout Rules,
Rev. 0.4); where the kit's rule-deck defaults set a larger value for a rule,
the larger one is used.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - rule
     - what it holds
     - value
     - used here
   * - AFil.a, AFil.a1
     - Activ:filler width, most and least (5.6)
     - 5.00, 1.00 um
     - squares of 3.4, 2.0 and 1.2 um
   * - AFil.b
     - Activ:filler space (5.6; 1.0 in the rule-deck defaults)
     - 0.42 um
     - 1.0 um or more
   * - AFil.c, AFil.c1, AFil.d
     - Activ:filler space to Cont and GatPoly, to Activ, to NWell (5.6)
     - 1.10, 0.42, 1.00 um
     - 1.2 um from every cell outline, 1.5 um from the memories
   * - AFil.g to AFil.g3
     - Activ density over the layout and in every 800 um window (5.6)
     - 35 to 55%, 25 to 65%
     - target 37% over the outline
   * - GFil.g
     - GatPoly density over the layout (5.9)
     - at least 15%
     - met by the cells; no GatPoly fill
   * - M1.j, M1.k, Mn.j, Mn.k
     - Metal1 to Metal5 density over the layout (5.16, 5.17)
     - 35 to 60%
     - target 38% and more; Metal2 reaches 35.95%
   * - MFil.a1, MFil.a2
     - Metal(n):filler width, least and most (5.18)
     - 1.00, 5.00 um
     - 1.0 to 4.8 um, in passes of 3.8 x 3.8, 1.6 x 1.6, 1.0 x 4.8
       along the layer's direction, 1.0 x 2.0 and 1.0 x 1.0; on Metal2
       and Metal3 also 2.0 x 1.0 across it
   * - MFil.b, MFil.c
     - Metal(n):filler space, and space to Metal(n) (5.18)
     - 0.42, 0.42 um
     - 0.45 um; Metal1 0.6 um; from drawing on Metal2 and Metal3 the
       rule's 0.42 um
   * - MFil.h, MFil.k
     - Metal(n) with filler in every 800 um window (5.18)
     - 25 to 75%
     - at least 30% where the routing leaves room
   * - TM1.c, TM1.d
     - TopMetal1 density over the layout (5.22)
     - 25 to 70%
     - target 30% and more
   * - TM1Fil.a, a1, b, c
     - TopMetal1:filler width, space, space to TopMetal1 (5.23)
     - 5 to 10, 3.0, 3.0 um
     - 8 and 5 um squares, 3 um space
   * - TM2.c, TM2.d
     - TopMetal2 density over the layout (5.25)
     - 25 to 70%
     - not met in the macro: the chip's rule, TopMetal2 left to the chip

Targets. Each layer aims a few points above the kit's minimum over the
outline (Activ 37%, Metal1 to Metal5 38%, TopMetal1 30%) and at least 30% in
each 800 um window where the routing leaves room: the layout rules note that minimum-width lines gain about 10% of
sheet resistance under 30% coverage (5.18, note 1), and the margin keeps the
chip's own windows, which straddle the macro's edges, above 25%. The
densest fill pattern, 3.8 um squares 0.45 um apart, would cover 80% of a
layer that is empty over a whole window, above the window maximum of 75%;
no window of this layout is empty on any layer, and the highest measured is
58.3% (Metal5, over the memories), so the maxima are not reached. On the release 1.2 layout every
layer meets its target over the outline but Metal2, at 35.95%, and Metal3, at
37.76% (release 1.1.1 had 35.94% and 37.02%), and every window is at 30% or
more but the lowest on Metal2 (27.75%, against 27.8%), all above the kit's
25%. Metal2's fill is limited by the pin access and short jogs of the
routing in the logic column, which leave gaps narrower than the least filler
width of 1.0 um and its spaces (doc/integration.rst, Fill and density). With
the spares in, Metal2 fell to 35.2% at first: the fill had 0.6 points less
room in the logic (the spare clusters themselves took 0.12 points), and
1,724 nets of paths under 1.0 ns kept the wider space. Metal2 and Metal3 now
keep the rule's 0.42 um from drawing rather than 0.45 um and get a pass
across their routing direction, and the routed repair leaves 272 such nets
(below).

Activ and GatPoly. Fill may not draw a device layer over a cell, and the
fillers cover every free site of the rows, so Activ fill goes only into the
core margin, the memory halos and the channel ends, at 1.2 um from every
cell outline. The rows take their Activ from decoupling cells instead: the
fill stage swaps each ``sg13g2_fill_8`` for a ``sg13g2_decap_8``, in place,
where no signal Via1 lands within 0.6 um of it; no wire moves. That adds
about 1 um2 of Activ per eight sites. The filler stays where a
``sg13g2_buf_8`` abuts it on the east or where it ends a row (with at most a
``sg13g2_fill_1`` beyond it), and ``sg13g2_decap_4`` is not used: in those
places the kit's extra rules found pSD closer than 0.31 um (pSD.b) or a pSD
piece under 0.25 um2 (pSD.k) on release 1.1's layout, which swapped
``sg13g2_fill_4`` too (runs/18_release.rst). GatPoly is above its minimum from the cells
alone and gets no fill.

Memories. Fill on Metal1 to Metal4 keeps 1.0 um from each memory outline,
and none enters it, since the memories own those layers; the memories draw
Metal2 at about 41% of their area, above the windows' minimum. Release 1.1
kept Metal1 fill 4.0 um away, since the sign-off command's DRC step takes a
memory's whole layer where other drawing lies within 3 um, and that layer
was then hundreds of times the memory's own: the GDS stream had placed each
memory's array 97 to 200 times over. The memories now go into the stream as
the kit draws them (about 0.22 to 0.85 million Metal1 shapes each), and
``make memory-gds-check`` holds them there (runs/20_lvs_memory.rst).
Metal5 and TopMetal1 fill runs over the memories, keeping the rule's space
from the Metal5 straps and the routing that crosses them.

Timing-critical nets. Fill keeps 1.5 um, not 0.45 um, from every clock net
and from every net of a setup path under 1.0 ns of slack at the slow corner
in either mode, on an extraction that agrees with sign-off's, and 1.0 um
from their wiring on the layers just above and below its own, since fill
over or under a wire adds plate capacitance to it. On the first filled
layout, with the space on the wire's own layer only, the worst setup path
lost 0.29 ns and the slowest clock-tree pin rose from 0.143 to 0.162 ns;
with the neighbouring layers kept clear as well, 0.03 ns and 0.145 ns
(``make fill-timing``, ``make clock-check``; runs/17_fill.rst). The
windows' density is measured with those spaces in place.

Routed repair before fill. The stage before fill (``flow/eco.tcl``) reads
the routed design's parasitics per corner from an extraction that agrees
with sign-off's (the router's own reads the worst setup path about a
nanosecond better) and repairs setup to a margin of 1.0 ns, the fill's own
threshold for critical nets. That covers what the fill costs, and it keeps
the nets that need the wider fill space few: on the release 1.2 layout it
sized 1,204 drivers and added 576 buffers, and 272 nets on 10 paths stay
under 1.0 ns, against 1,724 nets on 253 paths with the earlier margin of
0.45 ns. Sign-off's setup slack was +0.54 ns with that margin and is
+0.97 ns with this one. No constraint, derate or uncertainty changed.

Outline. Fill keeps 1.0 um from the outline (TopMetal1 1.5 um), so two
abutted copies leave at least 2.0 um between their fill, above every
filler space rule.

Each pass fills the free region of its layer, cut into tiles 100 um wide,
with a grid whose origin is chosen for each free piece, so that rectangles
also land in the narrow gaps of the routing. The stage is
``scripts/fill.py``, run by ``make final`` on the GDS streamed from the
routed database; ``make density`` measures the result, and the
kit's density rules run in every whole sign-off on the filled GDS.

Unit placement
--------------

The units are placed by the placer from their connections, with only the
memory capture registers fixed. The mean register position of each unit after
legal placement was:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - x, y (um)
     - against the plan
   * - ``cas_interpolator``
     - 777, 1,432
     - opposite the burst channel, as planned
   * - ``cas_feed_port``
     - 387, 1,367
     - in the burst channel, along the pass-through
   * - ``cas_update_engine``
     - 734, 514
     - south of the covariance channel, not opposite the means channel
   * - ``cas_smoother``
     - 813, 602
     - beside the engine
   * - ``cas_output_pass``
     - 878, 602
     - south, as planned
   * - ``cas_llr_store``
     - 172, 550
     - beside ``u_llrs``
   * - ``cas_reg_port``
     - 720, 1,579
     - north band

The engine and smoother read and write both 512-word memories, and the placer
puts them between the two channel mouths and the south band, where the free
area is. Their read paths have over 1 ns to spare (runs/3_capture_registers.rst),
so we have not fenced them opposite the means channel.

Spare cells
-----------

The eight copies on the chip share one set of base layers, so a late
functional fix that needs new cells would need new base layers for all of
them. The macro therefore carries spare cells in clusters through its logic,
inputs tied and outputs open, so that such a fix costs only metal masks. The
plan is ``flow/spare_plan.tcl``, and the spares stage (``flow/spares.tcl``)
builds it after global placement.

Mix
~~~

Each cluster has the cells below, chosen from the changes that a block like
this needs late. The gates are of the smallest drive, since a spare drives
one or two pins a short way; the buffer is of drive 2, since it is the cell
that carries a long or split ECO net.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - kind
     - cell
     - count
     - use
   * - nand2
     - ``sg13g2_nand2_1``
     - 1
     - a gate on an enable or a select, or an AND with the inverter
   * - nor2
     - ``sg13g2_nor2_1``
     - 1
     - an added condition that blocks, or an OR with the inverter
   * - inv
     - ``sg13g2_inv_1``
     - 1
     - an inverted condition
   * - aoi21, oai21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a condition ANDed or ORed into an existing term in one stage
   * - mux2
     - ``sg13g2_mux2_1``
     - 1
     - a select, a hold with Q fed back, or an AND with one data input tied
   * - xor2
     - ``sg13g2_xor2_1``
     - 1
     - a bit inverted under a condition, a parity term
   * - buf
     - ``sg13g2_buf_2``
     - 1
     - a buffered or split net
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - an added state bit with its reset, of the kind the design's registers
       use; a cluster within reach of a cfg_clk register has a second one on
       cfg_clk
   * - tielo, tiehi
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 in this mix
     - the cluster's own constants, at most eight pins each (the kit's
       fanout limit)

Distance rule
~~~~~~~~~~~~~

Every register of the logic lies within 150 um, Manhattan, of the centroid
of a cluster. A connection through a spare at distance d adds about d of
wire to the source's net and d to the spare's output. With the weakest
spare (``sg13g2_nand2_1``), a source of the same drive, a 0.2 ns edge in
and the platform's 0.173 fF/um of signal wire, one spare level costs at the
slow corner:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - d (um)
     - source, added
     - spare
     - one level
     - edge out
   * - 100
     - 0.18 ns
     - 0.32 ns
     - 0.50 ns
     - 0.26 ns
   * - 150
     - 0.24 ns
     - 0.42 ns
     - 0.66 ns
     - 0.34 ns
   * - 200
     - 0.30 ns
     - 0.52 ns
     - 0.82 ns
     - 0.43 ns
   * - 250
     - 0.36 ns
     - 0.61 ns
     - 0.97 ns
     - 0.52 ns

We keep 150 um. No endpoint of the release 1.2 layout has less than
0.82 ns of setup slack at the slow corner, so one spare level fits on every
path there. A fix of an enable or a condition often takes two levels, and
two levels at 150 um cost about 1.3 ns, which 597 of its 22,448 timed
endpoints (2.7%) lack; at 200 um the same patch would cost 1.6 ns. Edges stay
far under every limit at these lengths.

The stage places clusters to a reach of 130 um. After it has legalized the
clusters, any register more than 135 um from a cluster gets one of its own.
The other 15 um are kept for the later placement, which moved one register
by 15.4 um in a layout of release 1.4 (runs/26_relayout.rst). On the
release 1.4 layout the farthest register lies 135.8 um from a cluster.

Amount and spread
~~~~~~~~~~~~~~~~~

The clusters cover the registers by a greedy pick from free points on a
5 um grid, clear of every memory and its halo by 4 um more. A pick whose
registers others reach is dropped, and two picks whose own registers a
single point reaches give way to it. That gives 61 clusters, and legalization leaves four registers to clusters
of their own, 65 in all:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - region
     - clusters
     - note
   * - north band
     - 5
     - register port and sequencer; three have a cfg_clk flop too
   * - burst channel
     - 7
     - one has a cfg_clk flop too
   * - means channel
     - 5
     -
   * - covariance channel
     - 4
     -
   * - east column
     - 21
     - two have a cfg_clk flop too
   * - south band
     - 23
     - beside the engine

No spare lies in a memory strip or its halo. The channels need clusters of
their own, because a register at the west end of a channel is 800 um from
the east column. There are 786 spare cells, 1.88% of the 41,850 logic cells
of the placed design (every standard cell but fillers, decoupling cells,
antenna diodes and spares), within the aim of 1.5 to 2%. The cell counts
that are set against the estimate of about 32,000 leave the spares out.

Placement, tie-off and the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage legalizes the globally placed logic, covers the registers from
their legal places, builds the clusters, legalizes again and gives any
register then more than 145 um from a cluster one of its own. Every input
goes to a tie cell of the cluster (the flops' resets to a tie-high), and no
output is connected but a flop's. The spares are then fixed, so that later
legalizations move only the logic round them. Gates, ties and tie nets are
marked dont_touch against repair; the flops are not, since a dont_touch
flop stops the tree builder.

A spare flop must serve a metal-only change without touching the clock
tree or the scan chains, so each is built on them:

- its clock pin joins the clock port's net before the tree is built, and
  the tree builder takes it as a sink like any register;
- its scan enable joins ``scan_en``, and the stitching puts it into the
  chain of its clock by location, with its scan input from the flop before
  it and its Q to the next;
- D is tied low and the reset high. A change reconnects D, the reset (to
  its domain's reset net) and Q's functional load; the clock and the chain
  stay as they are.

Release 1.4 has 71 spare flops. Release 1.2's 58 cost 58 sinks more
(core_clk 4,874 from 4,820, cfg_clk 79 from 75), 0.36 mW of clock power (0.285 mW in the spare flops' clock pins and
0.07 mW more in the tree, together 1.2% of the block's 30.75 mW at the
typical corner), and no skew: 0.257 ns at the slow corner against 0.266 ns
in release 1.1.1 (``make clock-check``, runs/23_spares.rst). Every flop,
spares included, is on a chain (``make scan-check``). The final netlist with
the spares in is proved equal to the RTL (``make equivalence-final``) and
passes the sign-off command's equivalence, rtl and gate-level checks; the
spare flops have no partner in the RTL and reach no output or memory pin,
so the proof leaves them aside.

Checks
------

``make check-floorplan`` holds the placed design to this plan: the outline,
macro order, orientation and channels, the keep-outs, the utilization, the
pin edges and layers, the mirror of the feed pins, the chains and their
domains, and the routing layers. For the spares it holds the names and
masters of each kind and each cluster's mix, the count of each kind in each
region against the plan's table (a cluster counts in the region of its
centroid), no spare in a memory's keep-out, the distance rule, every input
on a tie of its own cluster within the fanout limit, no output used but a
flop's scan path, and each spare flop's clock and scan enable. It prints the
cell count with the spares apart.

``make check-floorplan-fault`` writes three broken copies of the placed
design and passes only if each fails the check on its own item: ``u_burst1``
turned to R0 and one copy pin moved by a track, one spare cluster removed
(which fails the regions and the distance rule), and one spare input left
floating.

``make check-floorplan-routed`` runs the same check on the routed layout,
where the spares must have come through every repair, the clock tree and
the routed repair. The chains, which hold hold buffers there, and the
routing layers are left to the placed check and to sign-off.
``make check-floorplan-routed-fault`` leaves one spare input floating in a
routed copy, which must fail it.
