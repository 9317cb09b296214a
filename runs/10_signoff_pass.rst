Recorded sign-off
=================

With the drc and lvs rows taken off signoff/pending, we ran ``make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` at commit ``d35efac``. The stages to
GDS were current, so make redid none of them, and the sign-off ran on the
layout of run 7, which run 9 had rebuilt from a clean checkout bit for bit.
This run also had the sharpened testbench and the check of the hand-off views.
It took 1 h 48 min of wall time and peaked at 31 GB::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  slack        39 of 39 items passed, 475 s
    PASS  gatesim      24 of 24 items passed, 5742 s
    PASS  power        4 of 4 items passed, 5742 s
    PASS  lvs          12 of 12 items passed, 6020 s
    PASS  drc          3 of 3 items passed, 6042 s
    PASS  mutants      2 of 2 items passed, 6080 s
    PASS  rtl          7 of 7 items passed, 6245 s
    SIGNOFF PASS suleja_cas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict PASS

The record check printed N/A because this run wrote runs/signoff.csv (15
figures) rather than comparing against it. Later runs are held to it within
2%. Frozen, rebuilt, levels and faults have nothing to judge in this
configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst of both modes and three corners
     - +0.701 ns (func, slow), +0.064 ns (fast)
   * - DRC, main rules of the kit's deck
     - 0 markers in 590 rules
   * - LVS
     - clean, 116,938 instances, 43,768 nets, 184 ports
   * - IR drop
     - 0.030% (0.364 mV) at 30.43 mW
   * - coverage
     - 97.3% of lines (1,182 of 1,215), 92.3% of branches (434 of 470)
   * - mutants
     - 29 of 30 caught, 18 of 20 control mutants caught
   * - bench
     - 12 runs pass, iteration 10,318 cycles, 83,603 cycles in the workload

Every own check passed, and every broken-input copy failed as it must, the
views check included (four arcs of ``feed_out_valid`` scaled by 1.05 failed
at 4.99% to 5.04%).

Left out: the kit's extra DRC rules and its density rules (``extra_rules =
false``, no fill). A run of DRC alone with the extra rules, from a scratch copy
of the configuration, was stopped after 75 minutes at one core and 16 GB,
still in the step that holds the GDS to the database, before any rule ran. The three surviving mutants are the ones argued in
doc/checks.rst.

The hand-off views were then built and checked in the clean clone of run 9,
brought to commit ``e8bc7b1`` (``make views-check views-check-fault``). They
gave the same worst arcs as in the working build: 0.107% at slow
(``reg_rdata[0]``), 0.089% at typical and 0.117% at fast.
