Release 1.2 runs
================

Sign-off command: ``signoff 1.6d``.

Release 1.2 is commit ``7f9c341``: release 1.1.1 with 947 spare cells in
54 clusters and the layout closed again round them (runs/23_spares.rst),
the RTL frozen at ``b8a7615`` and the netlist of synthesis unchanged
(``b9d67521...``). The final DEF is ``49a62ed8...``, the final netlist
``12c00eea...``, the filled GDS ``63f00f37...`` and the spare map of the
views ``6336be00...``.

First and second run
--------------------

``git clone`` of main into two fresh folders beside the working checkout,
each with an empty build/ (a link to an empty folder under /var/cache),
checked out at ``7f9c341``, then ``make signoff SIGNOFF_CORES=7`` in each,
side by side, without the release bars, since a row is pending. They
started at 18:47:51 and ended at 19:23:53 and 19:24:34 (36 and 37
minutes), beside the kit's extra rules below (two threads). Each rebuilt
synthesis, every layout stage, the fill and the GDS, byte for byte alike in
both clones and in the working build (netlist, DEF, final netlist, GDS and
spare map as above). The machine's memory in use peaked at 30.3 GB with
both runs and the extra rules going (sampled every 20 s). The sign-off
command took 882 s in the first run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  crossings    8 of 8 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  placement    3 of 3 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 106 s
    PASS  corners      12 of 12 items passed, 112 s
    PASS  slack        39 of 39 items passed, 112 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 183 s
    PASS  sdc          21 of 21 items passed, 184 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  lvs          12 of 12 items passed, 499 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  macros       15 of 15 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  ir           2 of 2 items passed, 694 s
    OPEN  drc          3 of 4 items passed, 771 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
              at (638.40, 829.92) in suleja_cas [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  rtl          7 of 7 items passed, 882 s
            note: not a full proof: 245 of 15959 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_iteration_cycles=10318 bench_cycles=83603 synth_cells=37576 die_area_um2=2.1193e+06 core_area_um2=2.0568e+06 cell_area_um2=6.9087e+05 wire_length_um=2.5145e+06 power_mw=30.752 period_ns=8.695 setup_slack_ns=0.97366 hold_slack_ns=0.072892 timed_endpoints=22448 exceptions=16 excepted_endpoints=2060 max_delays_ns=80.695
    SIGNOFF OPEN suleja_cas (not signed off): 29 passed; open: drc; not applicable:
      frozen, rebuilt, levels, faults

and then every own check, each fault run failing its broken input as it
must::

    PASS  scan-check, scan-check-fault, reset-check, reset-check-fault,
          topmetal2-check, topmetal2-check-fault, check-floorplan,
          clock-check, clock-check-fault, views-check, views-check-fault,
          lef-check, lef-check-fault, netlist-bench, netlist-bench-fault,
          equivalence-final, equivalence-final-fault, fill-timing,
          fill-timing-fault, fill-isolation, fill-isolation-fault,
          memory-gds-check, memory-gds-check-fault
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict OPEN
    signoff: no failure outside signoff/pending

The second run gave the same verdict, groups and own checks (899 s of
sign-off, groups ending in another order). Between them the 29 passing
groups are lock, design, size, structure, bench, crossings, coverage,
equiv, placement, parasitics, antenna, electrical, corners, slack, grid,
exceptions, clocks, constrained, sdc, routing, lvs, power, macros, gatesim,
ir, mutants, rtl, goals and record.

The one open item is ``suleja_cas:drc:rule/TM2.c``, a ``tool:`` row:
TopMetal2's global minimum of 25%, a rule of the chip, which the hand-off
sheet leaves to the chip by keeping TopMetal2 empty in the macro (``make
topmetal2-check`` passes). Release 1.2 therefore ends in SIGNOFF OPEN with
only that row open, and is not signed off in the sign-off command's sense.

The record check found all 17 main figures within their margins of
runs/signoff.csv, which the whole run of runs/23_spares.rst wrote for this
layout: setup +0.974 ns and hold +0.073 ns (sign-off's extraction, without
fill), power 30.752 mW, static drop 0.036% (0.430 mV), 37,576 cells of
synthesis, 22,448 timed endpoints and 2,514,475 um of wire. The figures of
the own checks were the same in both runs:

- timing with the fill counted (``make fill-timing``): setup +0.974 to
  +0.862 ns (slow, func), hold +0.073 to +0.085 ns (fast);
- clock check on the filled layout: 1.666 ns insertion, 0.257 ns skew and
  0.146 ns at the slowest tree pin (slow), 1.077/0.182/0.105 (typical),
  0.738/0.128/0.084 (fast); 4,874 core_clk and 79 cfg_clk sinks;
- floorplan check: 947 spare cells in 54 clusters, every register within
  147.2 um of one, the kinds by region as planned, every input tied, no
  output used but a flop's scan path, 174 MUX2 and 54 OR2 next to the
  operand B registers and 9 buffers next to the runners;
- scan: 4,948 flops on 8 chains (696 on each of chains 0 to 5, 693 and 79);
- views: every port arc within 0.167% of the layout's own timing (shift,
  fast);
- memories in the GDS: every layer count equal to the kit's files.

Two more runs
-------------

Two further clones at ``7f9c341``, in fresh folders under /var/cache with
empty build/ folders, ran ``make signoff SIGNOFF_CORES=7`` side by side from
18:08:31 to 18:44:29 and 18:43:32 (36 and 35 minutes). They built the same
netlist, DEF, GDS and spare map, and ended in the same verdict with every
own check passing, but the lock group was not applicable there: those
folders have no locked limits beside them to compare with, so 28 groups
passed. ``signoff lock`` passes in the working checkout, and the two runs
above passed the group.

Beside the runs
---------------

The kit's extra rules (``sg13g2_maximal``, deep mode, two threads), which
the sign-off configuration leaves out above 10,000 cells, ran as their own
KLayout session on the working build's copy of the same GDS
(``63f00f37...``) from 18:08 to 19:04, beside the runs: 292 rule checks, 0
errors, in 3,310 s at 2.4 GB.

``make check-floorplan-routed``, added after the release commit, passed
on the working build of the same layout, and its fault run failed the
routed copy with a floating spare input as it must.

``make memory-xor`` on the same GDS found each memory's cell equal to the
kit's own layout on all 27 layers (runs/22_memory_xor.rst, 5 s), and
``make fill-power`` in the working build gave 30.713 mW without and
30.982 mW with the fill (+0.269 mW, 0.88%), with the activity of the run of
runs/23_spares.rst.

Not run
-------

- The release bars: a row is pending.
- A metal-only change with the spares; run 23 lists what else rests on
  counts rather than on a change.
