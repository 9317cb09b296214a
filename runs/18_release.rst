Release 1.1 run
===============

Sign-off command: ``signoff 1.6d``.

Release 1.1 was to be commit ``04aa88a``: release 1.0's RTL and netlist, with
the fill stage, the routed repair on sign-off parasitics, the kit's density
rules in the sign-off configuration and the timing, clock check and views
that count the fill (runs/17_fill.rst). signoff/pending holds one row, the
kit's TopMetal2 global minimum (``rule/TM2.c``, reason starting ``tool:``),
so the release bars could not pass and the run was made without them.

**The run ended without a verdict, so release 1.1 is not signed off.**

The release run
----------------

Commit ``04aa88a`` was cloned into a fresh folder with an empty build/, and
``make signoff SIGNOFF_CORES=8`` started at 04:38. It rebuilt synthesis, every
layout stage, the routed repair, the fill and the GDS; the final DEF is
byte-identical to the working build's (``d146fc4e...``), and the filled GDS
differs from it only in the time stamps that the fill script then wrote
(fixed since, in commit ``079cea5``).

The sign-off command then passed every group it finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  bench        16 of 16 items passed, 470 s
    PASS  crossings    8 of 8 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  grid         7 of 7 items passed, 528 s
    PASS  placement    3 of 3 items passed, 536 s
    PASS  antenna      1 of 1 items passed, 538 s
    PASS  parasitics   3 of 3 items passed, 557 s
    PASS  electrical   19 of 19 items passed, 557 s
    PASS  corners      12 of 12 items passed, 570 s
    PASS  slack        39 of 39 items passed, 572 s
    PASS  clocks       16 of 16 items passed, 993 s
    PASS  constrained  19 of 19 items passed, 995 s
    PASS  exceptions   3 of 3 items passed, 996 s
    PASS  sdc          21 of 21 items passed, 997 s
    Killed

About 44 minutes after the start (05:22), the kernel stopped the sign-off
command's own process, out of memory, at 45.8 GB of resident memory
(``Out of memory: Killed process ... (python3) ... anon-rss:45783080kB``), the
machine's 47 GB being in use. Its decks step had spent the 37 minutes before
in holding the filled GDS to the database (7.3 GB at 05:16) and had made the
lvs folder; no DRC or LVS deck had started, and power, ir, routing, gatesim,
macros, mutants, rtl, goals and record had not reported. Beside the run, the
kit's extra DRC rules ran in a session of their own (2.3 GB), and a CI check
of the repository (12 passed) ran from 05:17 to 05:23. No earlier whole run
of this design used more than 31.2 GB; the release 1.0 layout's GDS has no
fill and a filler cell in every free site, where this one has about 375,000
fill shapes in its top cell and 45,019 decoupling cells.

The own checks then all passed, each broken copy failing as it must::

    PASS  scan-check              PASS  scan-check-fault
    PASS  reset-check             PASS  reset-check-fault
    PASS  topmetal2-check         PASS  topmetal2-check-fault
    PASS  check-floorplan         PASS  clock-check
    PASS  clock-check-fault       PASS  views-check
    PASS  views-check-fault       PASS  lef-check
    PASS  lef-check-fault         PASS  netlist-bench
    PASS  netlist-bench-fault     PASS  equivalence-final
    PASS  equivalence-final-fault PASS  fill-timing
    PASS  fill-timing-fault
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict missing
    signoff: FAIL on the sign-off verdict

The peak memory in use on the machine, sampled every 5 s from the start of
the run, was 47,584 MB.

After the run
-------------

The groups that the release run did not reach were run on the same layout
in the working build (DEF byte-identical), with ``--only`` and an output
folder of their own, four cores::

    PASS  routing      6 of 6 items passed, 638 s
    PASS  power        4 of 4 items passed, 722 s
    PASS  macros       15 of 15 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 819 s
    PASS  ir           2 of 2 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  rtl          7 of 7 items passed, 1066 s
            note: not a full proof: 246 of 15959 compare points rest on 20000 random cycles
    ERROR goals        0 of 2 items passed, 0 s
            error bench_iteration_cycles: this run measured no figure bench_iteration_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    PASS  record       3 of 3 items passed, 0 s
    figures: wire_length_um=2.5286e+06 power_mw=30.182

Power is 30.182 mW (release 1.0: 30.148), of which leakage 0.044 mW; the
static drop is 0.043% (0.511 mV). The goals group's error comes from the
selection alone: its figures come from the bench and design groups, which
this partial run left out; both goals passed in release 1.0.1's run on the
same outline and RTL. rtl passed with release 1.0.1's model (246 of 15,959
points on random runs, 0 differences).

**DRC and LVS.** Run alone (``--only drc``, one core, nothing heavy
beside it), the decks step grew the same way: 1.5 GB after 22 minutes of
holding the GDS to the database, 12.9 GB after 32, and 46.3 GB after 68,
when the machine had 0.26 GB left and the run was stopped by hand. On this
machine the sign-off command cannot hold the filled GDS to the database, so
its DRC (filler and density rules included) and LVS of the filled layout are
not judged. A third run of the same step, with the configuration copied
to point at the GDS without fill (``build/flow/unfilled.gds`` of the
layout of commit ``3d20eca``, its 41,618 decoupling cells included), peaked at about 7 GB after 30 minutes
and fell to 3 GB as the deck began; it was stopped there, before any DRC
result. So the fill shapes in the top cell, about 375,000, drive the step's
memory, not the decoupling cells; how the step treats them was not looked
into.
No pending row stands for drc or lvs, since no stand-in has been run for
them; the items are open.

**The kit's extra DRC rules**, outside sign-off on the filled GDS of the
working build (byte for byte the release run's but for time stamps), in deep
mode with two threads, completed in 6,367 s with at most 2.3 GB and found
1,997 markers::

    Number of DRC errors for maximum rule set: 1997
    pSD.b  1992   Min. pSD space or notch = 0.31
    pSD.k     5   Min. pSD area (um2) = 0.25

Every pSD.b marker lies on the east edge of a ``sg13g2_decap_8``: 1,977
where a ``sg13g2_decap_4`` abuts it, 14 where a ``sg13g2_buf_8`` does and one
between two; the five pSD.k markers lie in the ``sg13g2_fill_1`` that ends a
row east of a ``sg13g2_decap_8``. Release 1.0's GDS, without decoupling
cells, had none (runs/13_extra_drc.rst). Commit ``3d20eca`` swaps only
``sg13g2_fill_8`` and keeps the filler in those three places; ``make
psd-probe`` (the same pSD space and area, in a minute) finds 1,992 and 5 on
the release run's GDS and 0 and 0 on the new one. The kit's extra rules were
not run again on the new GDS. On it, Activ is 37.44% over the outline
(windows 35.61 to 38.69%) and Metal1 38.40% (37.60 to 38.66%), other layers
as in runs/17_fill.rst; setup, hold and the clock check are unchanged
(``make fill-timing``, ``make clock-check``).

What this run does not show: DRC with the fill drawn (its filler rules
included), LVS with the fill floating, and the kit's density rules as
sign-off runs them; they are open, and so is the verdict of release 1.1. ``make density`` measures every density
rule on a layer the macro draws within the kit's limits (runs/17_fill.rst).

What drove the memory was found in the next run (runs/19_release.rst): with Metal1
fill within 3 um of a memory, the DRC step takes in that memory's whole Metal1, and the LVS step
takes in every drawn shape of each filled layer over the whole layout, the memories' included.
