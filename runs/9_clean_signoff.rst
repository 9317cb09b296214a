Whole sign-off from a clean checkout
====================================

We ran ``make signoff`` on a fresh clone of commit ``ccb05cb`` with an empty
build folder. It synthesized the RTL, carried the layout through every stage
to GDS, ran the whole sign-off in both modes at the three corners, and then
the own checks. The run took 1 h 54 min of wall time with six sign-off cores
and peaked at 31 GB. The stages to GDS took about six minutes and the
sign-off the rest.

The rebuilt synthesized netlist, final DEF, final netlist and GDS have the
same SHA-256 sums as the files of run 7 in the working build, so this is the
run 7 layout, rebuilt from committed files alone.

Sign-off
--------

Every group passed on its own checks. DRC and LVS were clean, but both failed
on their rows in signoff/pending, which still said that they had never
finished::

    PASS  ir           2 of 2 items passed, 6199 s
    PASS  macros       15 of 15 items passed, 6200 s
    FAIL  drc          3 of 4 items passed, 6318 s
            fail pending/*: nothing fails under the pending row suleja_cas:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  lvs          12 of 13 items passed, 6358 s
            fail pending/*: nothing fails under the pending row suleja_cas:lvs: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL suleja_cas (not signed off): 26 passed; failed: drc, lvs; open: record;
        not applicable: lock, frozen, rebuilt, levels, faults

The deck items were::

    deck            ran 590 KLayout rules
    gds/wires       0 shapes of the database are missing from the GDS
    top/suleja_cas  compared 116938 instances, 43768 nets and 184 ports
    opens, shorts, ports, devices   0 each

The earlier tries had been stopped too soon. The sign-off command's own
process worked on one core, at up to 24 GB, until the power group (the
workload's activity on the routed netlist) ended at 6,146 s. Routing,
gatesim, IR, macros, DRC and LVS then all ended within four minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.701 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.064 ns (func and shift, fast)
   * - TNS
     - 0
   * - DRC markers, main rules
     - 0
   * - LVS
     - clean
   * - router violations, antenna
     - 0, pass
   * - IR drop
     - 0.030% on VDD, 0.030% on VSS, at 30.43 mW (workload, typical)
   * - die, cells, macros
     - 2,119,284 um2, 674,006 um2, 531,875 um2 (58.6% of the core)
   * - cells
     - 37,576 in the synthesized netlist, 43,401 placed
   * - wire
     - 2,418,613 um, 344,731 vias

Own checks
----------

Every own check passed, and each broken-input copy failed as it must: scan
shift through all eight chains of the final netlist (688, 687 and 75 flops),
the four-state reset run on the RTL and the final netlist, the floorplan check
(57.27% placed utilization), the clock check at three corners in both modes
(skew 0.362 ns at slow, insertion 1.737 ns), and TopMetal2. The check of the
hand-off views was added after this clone and did not run here.

Not run or not full
-------------------

- The clone stood without the locked limits beside it, so lock printed N/A.
  The lock is compared in CI and in the recorded run.
- The kit's extra rules and its density rules were not run
  (``extra_rules = false``, no fill).
- The rtl check rests on random simulation for 247 of its 15,998 compare
  points (``u_detector.error_phase``). The equivalence check of the netlist
  passed in full.
- The testbench was the one before the mutant tests were sharpened.

Fix
---

The drc and lvs rows were taken off signoff/pending. The whole run was then
made again on the same layout with ``--record``, to write runs/signoff.csv.
