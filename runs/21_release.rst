Release 1.1.1 runs
==================

Sign-off command: ``signoff 1.6d``.

Release 1.1.1 is commit ``e01f8da``: release 1.1's layout with the memories
streamed as the kit draws them and Metal1 fill 1.0 um from the memories
(runs/20_lvs_memory.rst), signoff/pending down to TopMetal2's chip-wide
minimum, and ``make signoff`` running the command under a 40 GB
address-space limit. The RTL, the netlist of synthesis (``b9d67521...``)
and the final DEF (``05b0d7b9...``) are release 1.1's; the filled GDS is
``a11916d4...``.

First run
---------

``git clone`` of main into a fresh folder with an empty build/ (a link to an
empty folder under /var/cache), at ``e01f8da``, then ``make signoff
SIGNOFF_CORES=8`` without the release bars, since a row is pending. It
started at 13:51:19, rebuilt synthesis, every layout stage, the fill and
the GDS (each byte-identical to the working build's: netlist, DEF and GDS
as above), ran the whole sign-off and every own check, and ended at
14:23:42, 32 minutes in all. The machine's memory in use peaked at 12.9 GB
(sampled every 30 s), and no single process passed 5.0 GB. The sign-off command
took 655 s::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  corners      12 of 12 items passed, 129 s
    PASS  slack        39 of 39 items passed, 129 s
    PASS  constrained  19 of 19 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  sdc          21 of 21 items passed, 229 s
    PASS  power        4 of 4 items passed, 254 s
    PASS  lvs          12 of 12 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  macros       15 of 15 items passed, 537 s
    PASS  rtl          7 of 7 items passed, 544 s
            note: not a full proof: 246 of 15959 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 547 s
    PASS  routing      6 of 6 items passed, 597 s
    OPEN  drc          3 of 4 items passed, 633 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
              at (638.40, 829.92) in suleja_cas [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN suleja_cas (not signed off): 29 passed; open: drc; not applicable:
      frozen, rebuilt, levels, faults

Then every own check, each fault run failing its broken input as it must::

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

The one open item is ``suleja_cas:drc:rule/TM2.c``, a ``tool:`` row:
TopMetal2's global minimum of 25%, a rule of the chip, which the hand-off
sheet leaves to the chip by keeping TopMetal2 empty in the macro
(``make topmetal2-check`` passes). So the run ends in SIGNOFF OPEN with
only a ``tool:`` row open; it is not SIGNOFF PASS, and release 1.1.1 is not
signed off in the sign-off command's sense.

The record check found all 17 main figures equal to runs/signoff.csv:
setup +0.657 ns and hold +0.078 ns (sign-off's extraction, without fill),
power 30.181 mW, static drop 0.042% (0.503 mV), 37,576 cells, 2,528,553 um
of wire. The figures of the own checks:

- timing with the fill counted (``make fill-timing``): setup +0.657 to
  +0.626 ns (slow, func), hold +0.078 to +0.084 ns (fast), as in release 1.1;
- clock check on the filled layout: 0.145 ns at the slowest tree pin,
  1.753 ns insertion and 0.266 ns skew (slow), 0.111/1.113/0.168 (typical),
  0.089/0.762/0.124 (fast);
- views: every port arc within 0.118% of the layout's own timing (fast);
- fill isolation: 23,885 Metal1, 86,605 Metal2, 65,537 Metal3, 85,104
  Metal4, 104,992 Metal5, 7,661 TopMetal1 and 5,872 Activ filler shapes,
  none touching drawing or a cut;
- memories in the GDS: all 42 layer counts equal to the kit's files.

``make fill-power`` in the same clone, with this run's activity: 30.142 mW
without and 30.413 mW with the fill (+0.270 mW, 0.90%), as in release 1.1;
the memories' read-data nets are left out of both, as before.

Second run
----------

A second clone of main into another fresh folder with an empty build/,
checked out at ``e01f8da``, and ``make signoff SIGNOFF_CORES=8`` again, from
14:27:59 to 15:02:04 (34 minutes), beside the kit's extra rules below (two
threads). It rebuilt the same netlist, DEF and GDS (``b9d67521...``,
``05b0d7b9...``, ``a11916d4...``), and repeated the verdict; the machine's
memory in use peaked at 14.9 GB, no single process above 5.2 GB. The groups
ended in another order, and the sign-off command took 692 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  crossings    8 of 8 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        39 of 39 items passed, 134 s
    PASS  corners      12 of 12 items passed, 134 s
    PASS  macros       15 of 15 items passed, 287 s
    PASS  constrained  19 of 19 items passed, 295 s
    PASS  exceptions   3 of 3 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 295 s
    PASS  sdc          21 of 21 items passed, 295 s
    PASS  lvs          12 of 12 items passed, 452 s
    PASS  power        4 of 4 items passed, 539 s
    PASS  gatesim      24 of 24 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 592 s
            note: not a full proof: 246 of 15959 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 621 s
    PASS  ir           2 of 2 items passed, 652 s
    OPEN  drc          3 of 4 items passed, 671 s
            fail rule/TM2.c: ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN suleja_cas (not signed off): 29 passed; open: drc; not applicable:
      frozen, rebuilt, levels, faults
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict OPEN
    signoff: no failure outside signoff/pending

All 23 own checks and fault runs passed again, with the same figures as the
first run (fill timing, clock check and views to the last digit printed). The
rtl group built the same model in both runs (246 of 15,959 points on random
runs, 0 differences).

Beside the runs
---------------

The kit's extra rules (``sg13g2_maximal``, deep mode, two threads), which
the sign-off configuration leaves out above 10,000 cells, ran as their own
KLayout session on the working build's copy of the same GDS
(``a11916d4...``), beside the second run, from 14:28 to 15:26, at 2.4 GB at
most: 292 rule checks (272 rules), no marker::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 3511.05 seconds

On release 1.1's GDS the same deck took 5,589 s (runs/19_release.rst).

Tool times against their time-outs
----------------------------------

The sign-off configuration sets ``patience = 2``, which doubles every
tool's time-out. Each tool's run time was read from the sign-off output
folder of both runs, from its command file (written at the start) to the
last write of its log, and set against the time-out that the sign-off
command gives that tool at patience 1:

=========================================== ======== ======== ==============
tool run                                    first    second   time-out
=========================================== ======== ======== ==============
rtl, second proof pass (3,000 conflicts)    140 s    155 s    2 min
mutants, longest bench run                  129 s    275 s    10 min or more
gatesim, longest run                        278 s    273 s    20 min
routing, longest tile                       354 s    352 s    30 min
density deck                                404 s    424 s    180 min
=========================================== ======== ======== ==============

The rtl check's second proof pass ran past its two-minute time-out in both
runs, with the groups sharing the eight cores, and at patience 1 it would
have been cut off at two minutes. ``patience = 2`` therefore stays. Every other tool
stayed under half of its time-out.
