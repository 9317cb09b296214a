Release 1.0
===========

Release 1.0 is the layout of run 11, built again from a clean checkout.
Commit ``c1b3b59`` was cloned into a fresh folder beside the lock with an
empty build/, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
rebuilt synthesis, every layout stage and the GDS, ran the whole sign-off
with the release bars (nothing may be open), compared the main figures with
runs/signoff.csv of run 12, and ran the own checks. It started at 14:26 and
the command ended after 6,794 s.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 195 s
    PASS  slack        39 of 39 items passed, 552 s
    PASS  clocks       16 of 16 items passed, 1016 s
    PASS  gatesim      24 of 24 items passed, 2560 s
    PASS  power        4 of 4 items passed, 6403 s
    PASS  ir           2 of 2 items passed, 6456 s
    PASS  lvs          12 of 12 items passed, 6565 s
    PASS  drc          3 of 3 items passed, 6580 s
    PASS  mutants      2 of 2 items passed, 6597 s
    PASS  rtl          7 of 7 items passed, 6794 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS suleja_cas: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed too (design, size, structure, antenna, placement,
grid, crossings, equiv, parasitics, electrical, corners, coverage,
constrained, exceptions, sdc, macros, routing). Nothing is pending, and the
release bars leave the kit's extra DRC rules out above 10,000 cells; they
were run on the same GDS outside sign-off (runs/13_extra_drc.rst).

The own checks then all passed, and each broken-input copy failed as it
must::

    PASS  scan-check          PASS  scan-check-fault
    PASS  reset-check         PASS  reset-check-fault
    PASS  topmetal2-check     PASS  topmetal2-check-fault
    PASS  check-floorplan     PASS  clock-check
    PASS  clock-check-fault   PASS  views-check
    PASS  views-check-fault   PASS  lef-check
    PASS  lef-check-fault     PASS  netlist-bench
    PASS  netlist-bench-fault
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict PASS
    signoff: no failure outside signoff/pending

The whole run took 2 h 03 min and 31.2 GB at most.

The layout is the same as in the working build of run 11: the final DEF and
GDS are the same files, byte for byte (SHA-256 ``82668b5e...`` and
``9757bc44...``).

Figures
-------

The figures equal those of run 12, and the record check compared them:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +0.265 ns (func, slow)
   * - hold slack
     - +0.078 ns (fast)
   * - power, typical, workload
     - 30.15 mW
   * - IR drop
     - 0.043% (VDD), 0.032% (VSS)
   * - cells
     - 37,576 synthesized, 36,520 without buffers and ties
   * - DRC, main rules of the kit's deck
     - 0 markers in 590 rules
   * - LVS
     - clean, 116,828 instances, 43,571 nets, 184 ports
   * - coverage
     - 97.3% of lines, 92.3% of branches
   * - mutants
     - 29 of 30, 18 of 20 control
   * - bench
     - 12 runs pass, iteration 10,318 cycles

Hand-off views
--------------

The own checks built the hand-off views in the clone: GDS, LEF, netlist,
SPEF and Liberty of both modes at the slow, typical and fast corners, SDC by
mode and the scan chain description, under build/views. ``make views
views-check`` after the run had nothing left to build and passed again:
every port arc of the six models is within 3% of the layout's own timing,
the worst 0.120% (func and shift, fast, ``reg_rdata[14]``). ``make
lef-check`` found every signal pin's antenna figures equal to the layout's
and the 38 feed pairs mirrored.

What stays open
---------------

- The kit's extra DRC rules ran outside sign-off with no marker
  (runs/13_extra_drc.rst), but they are not part of the release bars, and
  the kit's density rules were not run.
- The macro draws no fill, and most layers are below the kit's minimum
  density over the outline (integration notes, Fill and density).
- The wire corners scale one nominal extraction's capacitance, since the PDK
  has no reference rules per corner.
- Three surviving mutants rest on an argument and port traces, not on a
  proof (doc/checks.rst).
- Setup slack is +0.265 ns, on a path that the flow's own timing reads
  0.6 ns better (runs/11_clock_tree.rst).
