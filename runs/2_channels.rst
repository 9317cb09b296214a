Channel height and the west margin
==================================

Three changes followed the first placement (1_first_placement.rst), judged at
global route with the same netlist:

- Metal2 and Metal4 are blocked in the die margin west of the memory column.
- Each scan chain is ordered nearest neighbour first from its scan input pin,
  in place of the serpentine.
- The means and covariance channels were raised from 80 to 96 um.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (Metal2, 3, 4, 5)
     - total
     - wire length
     - tightest gcell
   * - first placement, channels 80 um
     - 1,080, 335, 322, 89
     - 1,826
     - 3.46 m
     - 136%, west margin
   * - margin blocked, nearest-neighbour chains
     - 238, 1,152, 98, 358
     - 1,846
     - 2.98 m
     - 123%, means channel mouth
   * - and both 512-word channels at 96 um
     - 53, 711, 17, 229
     - 1,010
     - 3.03 m
     - 119%, means channel mouth

Blocking the margin cleared the Metal2 strip, and the new chain order took
0.48 m of wire away. The traffic moved to the mouth of the means channel,
where the means macro's write and read words (64 bits each, with the address)
leave for the update engine on Metal3 and Metal5::

    [INFO GRT-9011] Tightest area (734.4, 921.6) (763.2, 950.4) um: 123% of what
    detailed routing can fill; 0.6% of the die is above 100%.

At 96 um the mouth has 16 um more of both horizontal layers, and Metal3
overflow fell from 1,152 to 711 tracks. The south band, which had about
450 um to spare, gave the 32 um. The plan's channel height of 80 um was an
estimate. We keep 96 um for the two 512-word channels and 80 um for the burst
channel, whose mouth did not overflow.

Left open: the remaining overflow (0.3% of the die above capacity) is judged
again once the clock tree and timing repair have run, and the detailed router
has not yet been run on it.
