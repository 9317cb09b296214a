Multiplier count
================

The plan asks for the number of update-engine multipliers to be set after
the first synthesis, within 2 to 4, to come nearest the estimate of 32,000
cells. We synthesized the full design at ``MUL_COUNT`` 3 and again at 2, with
the same script and constraints (commit ``3f0f426``, slow corner, ideal
clocks, wires by fan-out, before any repair).

.. list-table::
   :header-rows: 1

   * - ``MUL_COUNT``
     - cells
     - registers
     - area (um2)
     - worst slack (ns)
     - iteration of 512 symbols (cycles)
   * - 2
     - 35,583
     - 4,821
     - 1,058,724
     - -1.09
     - about 13,900 (forward 13 and backward 12 cycles a symbol)
   * - 3
     - 37,581
     - 4,890
     - 1,080,003
     - -1.40
     - 10,318 (bench workload)

Two multipliers would come 2,000 cells nearer the estimate, but the forward
program's 26 products and the backward program's 24 cannot fit fewer than 13
and 12 cycles a symbol on two, so an iteration misses the 13,000 cycles that
the hand-off sheet allows at two (doc/design_review.rst, DR-13). We build at
three, the smallest count that meets the throughput. Four would add about
3,300 cells for a backward pass of 6 cycles a symbol, which the limit does not
need.

Both counts are over 32,000. Most of the difference is the engine's float
lanes: three float adders, a reciprocal and a register file of 24-bit values,
which the floating covariance of DR-2 requires. The count stays under the
ceiling of 64,000 that the limits set.

The slack figures are before placement and repair; the placed design meets
setup (run 4).
