Platform views
==============

The first early sign-off run on the placed DEF stopped before any check::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, and sign-off reads the flow
platform's. The two differ in the TopMetal1 via rule (``viaTop1Array`` against
``viagen56``), the TopMetal1 pitch (3.28 against 2.28 um) and a TopMetal2
spacing table, and the Liberty files differ in cell footprints. The grid's
via arrays from Metal5 to TopMetal1 were written with the kit's rule.

Synthesis, every layout stage, the floorplan check and the equivalence job now
read the platform's LEF and Liberty files, and the kit's only for the 512x16
memory that the platform lacks. The TopMetal1 tracks follow the platform's
pitch.

.. list-table::
   :header-rows: 1

   * - figure
     - kit views (run 3)
     - platform views
   * - early sign-off (lock, sdc, constrained, exceptions)
     - could not read the DEF
     - pass, 21,433 timed endpoints, 14 exceptions
   * - netlist cells
     - 37,233
     - 37,126
   * - setup WNS after legal placement
     - +0.50 ns
     - +0.50 ns
   * - setup WNS at global route
     - +0.66 ns
     - +0.33 ns
   * - overflow (Metal2, 3, 4, 5)
     - 566 (55, 388, 15, 108)
     - 271 (43, 86, 14, 70)
   * - gcells over capacity
     - 0.2% of the die
     - none (tightest 96%)

The netlist also moved by about a hundred cells with the RTL between the two
runs, so the overflow figures are not a clean comparison of the views alone.
