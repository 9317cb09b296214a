Spare cells and the re-close
============================

Sign-off command: ``signoff 1.6d``. Layout of commit ``3609bcf``, built in
the working folder; the whole sign-off run below renewed runs/signoff.csv
(``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``).

The spares stage (``flow/spares.tcl``, doc/floorplan.rst, Spare cells)
builds 54 clusters of 947 cells after global placement, with every register
within 150 um of a cluster and the clusters next to the operand B registers
sized for twice the next change. The RTL (``b8a7615``) and the netlist of
synthesis are release 1.1.1's. The outline, pins, memory places and power
grid are unchanged: ``make check-floorplan`` passes them as before.

.. image:: spares.png
   :width: 420
   :alt: spare cells of the release 1.2 layout, drawn as boxes 4 um larger than the cells

The picture is ``build/flow/spares.png`` from ``make final``: each spare
cell is drawn 4 um larger all round. The large clusters south-east of the
memory column hold the multiplexers and OR gates for the operand select
change.

Runs on the way
---------------

Each step was judged on the placed design, then on the whole flow to GDS
with ``signoff run --only slack,electrical,clocks,power`` and the own
clock, density and fill-timing checks.

- **Distance rule after legalization.** Clusters placed from the global
  placement moved with legalization, and registers with them: with 5 um of
  the reach kept in hand, 8 registers came out at 150.2 to 162.3 um; with
  10 um, one was at 150.0 um after the placement stage. The stage now
  legalizes the logic first, covers the registers from their legal places
  to 140 um, builds the clusters, legalizes again, gives any register then
  beyond 145 um a cluster of its own (two on this layout), and fixes the
  spares. The farthest register is at 147.2 um on the placed and on the
  final layout.
- **Cluster count.** A plain greedy cover gave 60 clusters at 140 um. Dropping
  picks that others make redundant, and merging two picks whose own
  registers one point reaches, gave 52, and 54 with the two added after
  legalization (1,044 spare cells before, 947 after).
- **Load limit.** The first routed layout with spares had six nets over the
  300 fF limit at the slow corner (``_43113_/Y`` 306.6 fF, in the burst
  channel). The routed repair now runs ``repair_design`` with 5% margins on
  the sign-off extraction first.
- **Clock-path transition.** One second-level tree buffer
  (``sg13g2_buf_2`` driving four leaf buffers over about 140 um) reached
  0.154 ns at the slow corner with fill. Tree buffers are now raised a size
  above 0.11 ns on global-route parasitics, not 0.12 ns: 64 were raised,
  and the slowest tree pin is at 0.146 ns.
- **Metal2 density.** Metal2 came out at 35.20 to 35.72% over the outline
  against 35.94% in release 1.1.1. The drawn Metal2 was unchanged (15.0%);
  the fill had less room. Filled without any critical net, the layout gave
  20.60% of Metal2 fill against 21.21% for release 1.1.1's; inside the
  spare clusters' outlines (58,945 um2) the fill fell by 2,594 um2 (0.12
  points), the rest over the whole logic. The critical nets that keep 1.5 um
  from fill were 1,724 against 1,013. Three changes brought it back: the
  routed repair works to a setup margin of 1.0 ns, the fill's threshold for
  critical nets, which leaves 272 such nets; Metal2 and Metal3 fill keep the
  rule's 0.42 um (MFil.c) from drawing instead of 0.45 um; and both layers
  get a pass across their routing direction. Each was tried on the same
  layout: the margin gave Metal2 fill 20.48% (from 20.23%), the space
  20.71% and the cross pass 20.66%, all three 20.89%.
- **Hold repair on the sign-off extraction** (margin 0.08 ns) was tried in
  the routed repair. It added 374 hold buffers for three endpoints, did not
  change Metal2, and was taken out again; hold is positive at every corner
  without it.

Before and after
----------------

Release 1.1.1 was rebuilt from its commit (``e01f8da``) in a folder of its
own for the figures that its records do not give.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1.1
     - this layout
   * - spare cells, clusters
     - none
     - 947 in 54 (58 flops)
   * - logic cells placed, routed (spares apart)
     - 41,781, 43,209
     - 41,799, 43,833
   * - placed utilization (check-floorplan)
     - 57.27%
     - 57.92%
   * - cell area (sign-off)
     - 671,382 um2
     - 690,869 um2
   * - setup, hold (sign-off, no fill)
     - +0.657, +0.078 ns
     - +0.974, +0.073 ns
   * - setup, hold with fill (fill-timing)
     - +0.626, +0.084 ns
     - +0.862, +0.085 ns
   * - clock insertion, skew, tree-pin transition, slow, with fill
     - 1.753, 0.266, 0.145 ns
     - 1.666, 0.257, 0.146 ns
   * - the same at typical
     - 1.113, 0.168, 0.111 ns
     - 1.077, 0.182, 0.105 ns
   * - the same at fast
     - 0.762, 0.124, 0.089 ns
     - 0.738, 0.128, 0.084 ns
   * - clock sinks core_clk, cfg_clk
     - 4,820, 75
     - 4,874, 79
   * - scan flops, chain lengths
     - 4,890: 688 (6), 687, 75
     - 4,948: 696 (6), 693, 79
   * - power (typical), clock tree, spares
     - 30.181, 5.191, none mW
     - 30.752, 5.263, 0.285 mW
   * - static drop on VDD
     - 0.042% (0.503 mV)
     - 0.036% (0.430 mV)
   * - wire length, timed endpoints
     - 2,528,920 um, 22,332
     - 2,514,475 um, 22,448
   * - Activ, GatPoly, Metal1 density
     - 37.44, 23.02, 38.40%
     - 37.52, 22.83, 38.40%
   * - Metal2, Metal3, Metal4, Metal5, TopMetal1 density
     - 35.94, 37.02, 41.25, 48.47, 34.19%
     - 35.95, 37.76, 41.32, 48.98, 34.75%
   * - lowest 800 um window, Metal2 and Metal3
     - 27.8, 29.1%
     - 27.75, 30.14%

GatPoly, which no fill draws, fell by 0.19 points because the fill stage
found fewer fillers to turn into decoupling cells (40,814 against 41,618);
it is far above its minimum of 15%. The lowest Metal2 window is 0.05 points
under release 1.1.1's.

The whole sign-off run ended in SIGNOFF OPEN with 28 groups passed and only
``drc`` open on TopMetal2's chip-wide minimum (``tool:``), and renewed
runs/signoff.csv. The rtl check rested 245 of 15,959 points on random
cycles. Every own check passed: scan (4,948 flops on 8 chains), reset,
TopMetal2, floorplan with the spares, clock, views (worst arc 0.165% at
fast), LEF, netlist bench, final equivalence, fill timing, fill isolation
and the memories in the GDS, each with its fault run.

Not checked
-----------

- No metal-only change was made with the spares; the sizing for the
  operand select change rests on ``scripts/operand_change.py``'s count.
- dont_touch is not written into the DEF, so the floorplan check cannot see
  it; the spare count on the final layout (947, the same as placed) shows
  that no repair removed one.
- The floorplan check runs on the placed design. On the final layout the
  spare count and the distance rule were first measured by a one-off
  script; ``make check-floorplan-routed``, added after the release commit,
  now holds the routed layout to the whole spare plan and passes on this
  layout (147.2 um at worst, 947 spares, 2.16% of the 43,828 logic cells
  of the routed design).
