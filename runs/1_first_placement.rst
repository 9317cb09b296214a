First placement of the full design
==================================

The first synthesis of the full RTL gave 39,012 cells (4,670 registers) and
551,266 um2 of standard cells at the slow corner. With the scan flops swapped
in, that set the outline at 1,276.8 by 1,659.84 um (doc/floorplan.rst). We ran
the flow to global route with the architecture's channels of 80 um and the
scan chains ordered as a serpentine of 40 um strips.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at the floorplan
     - 55.3%
   * - utilization after legal placement
     - 56.7%
   * - setup WNS after legal placement (ideal clocks)
     - +0.52 ns
   * - hold WNS (ideal clocks, before any hold repair)
     - -0.73 ns
   * - global route overflow (Metal2, 3, 4, 5)
     - 1,826 tracks (1,080, 335, 322, 89)
   * - wire length
     - 3.46 m

Most of the overflow was on Metal2 in the strip between the die edge and the
memory column::

    [INFO GRT-9011] Tightest area (0.0, 734.4) (28.8, 763.2) um: 136% of what
    detailed routing can fill; 0.5% of the die is above 100%.

The nets there were the feed port's load words and the burst buffer's read
addresses, which leave the west end of the burst channel for logic further
south. The memories block Metal1 to Metal4, so the 10 um die margin beside the
column was the only vertical way past them. The serpentine chains also turned
back at the west end of each strip and added vertical hops over the memories
there.

A second cluster sat at the mouth of the means channel, as the design review
expected (DR-8). The next run (2_channels.rst) acts on both.

Not checked in this run: clock tree, detailed routing and the fast corner.
