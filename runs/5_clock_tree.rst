Clock tree and hold repair
==========================

The plan leaves the write hold of the memories to delay cells once the clock
tree is built (DR-9). This run carries the placed design of run 4 through the
new clock tree stage (``make cts``): trees built with clusters of eight sinks,
the constraints sourced again once the tree exists so that the port budgets
count from the mean clock arrival, setup repair, then hold repair with 0.1 ns
in hand at the slow and fast corners, with the scan enable left free.

.. list-table::
   :header-rows: 1

   * - figure
     - after legal placement
     - after the tree and repair
   * - setup WNS
     - +0.50 ns (ideal clocks)
     - +0.71 ns
   * - hold WNS, both corners
     - -0.68 ns (ideal clocks)
     - +0.10 ns
   * - memory data and address pins missing hold
     - 274 of 315
     - 0 of 315
   * - worst memory read slack
     - +1.34 ns
     - +1.47 ns
   * - cells and macros
     - 1,178,262 um2
     - 1,199,979 um2 (58.3%)

The tree figures at the slow corner, from the tree builder::

    Clock net "core_clk"  Sinks 4820  Latency 1433.3 - 1767.4 ps, skew 334.2 ps
    Clock net "cfg_clk"   Sinks 75    Latency 494.2 - 509.2 ps, skew 15.1 ps

Both lie inside the limits of 2.7 ns of insertion delay and 0.6 ns of skew.
The mean arrival at the registers, which the port budgets count from, is
1.725 ns on core_clk and 0.503 ns on cfg_clk. Hold repair added 390 delay
cells, most of them in front of the memories' data and address pins, where
the worst pin now meets hold with the margin that was asked for::

    u_covs.u_macro/A_DIN[52]   required 1.16  actual 1.26  slack 0.10

The macros' clock pins were not placed at the early end of the skew window, as
the plan intends; the tree builder balanced them with the registers. Hold was
met without it, at a cost of delay cells.

A static drop analysis on this database, with the default activity (74 mW)
and every TopMetal1 strap as a source, gave 0.75% on VDD and 0.63% on VSS.

Not run: detailed routing, extraction, and sign-off's own timing. The wires
here are estimates from the placement.
