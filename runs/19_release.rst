Release 1.1 run, second try
===========================

Sign-off command: ``signoff 1.6d``.

.. note::

   Correction, from runs/20_lvs_memory.rst. The memories' own layouts hold
   about 2.8 million Metal1 and 1.26 million Metal2 shapes in the five, not
   1.4 billion and 0.44 billion as given below. What the DRC and LVS steps
   took in was release 1.1's GDS, in which the project's GDS stream had
   placed each memory's array 97 to 200 times over (471 million Metal1
   shapes in a flat read of the macro). Those copies, not the memories'
   own layouts nor the density deck's deep mode, drove the memory of both
   steps (the fill only set off the reads) and the deck's readings of 89.97% (Metal1), 125%
   (GatPoly) and 49.85% (Activ). With the stream mended, LVS of the filled
   layout passes and the deck reads every layer as ``make density`` does;
   both ``tool:`` rows named below were removed. The text below is left as
   it was written.

The first release run of 1.1 (runs/18_release.rst) ended without a verdict:
the sign-off command ran out of the machine's memory in its decks step. This
run finds what drove the memory, mends what the layout can mend, and runs
the release again from a clean checkout.

**Release 1.1 is commit ``7d12b9c``. No whole sign-off run of it reaches a
verdict on this machine: the sign-off command's LVS step cannot hold the
filled layout. It is not signed off.** Every other check of the sign-off
command was run on it (below). LVS stands open on signoff/pending with a
``tool:`` reason, and the two checks that stand in for it pass; so does
Metal1's density maximum, which the kit's density deck misreads at 89.97%
(``make density``: 37.86%).

What drove the memory
---------------------

A run of the DRC check alone (``--only drc``, one core, commit ``3441b6f``)
was watched with a backtrace of the sign-off process at each 6 GB: after 20
minutes of holding the GDS to the database it spent its memory in merging
one region (14 GB after 30 minutes). The DRC step keeps, for each memory and
each layer, the memory's own shapes that lie within 3 um of anything else
drawn on that layer, and to find them takes the memory's whole layer flat.
Without fill, no Metal1 lies within 3 um of a memory, so that layer is never
taken; with fill, Metal1 filler shapes lay 1.0 um from the outlines (2,407
of them within 3 um), and the memories' Metal1 is about 1.4 billion shapes
(their Metal2 0.44 billion, Metal3 67 million, Metal4 0.4 million, none
above). Commit ``7d12b9c`` keeps Metal1 fill 4.0 um from the memories: no
Metal1 filler shape then lies within 3 um of one, as without fill, at a cost
of 0.54 points of Metal1 density (38.40 to 37.86% over the outline).

The release run
----------------

Commit ``7d12b9c`` was cloned into a fresh folder with an empty build/, and
``make signoff SIGNOFF_CORES=8`` started at 08:43. It rebuilt synthesis,
every layout stage, the routed repair, the fill and the GDS; the final DEF
(``05b0d7b9...``) and the filled GDS (``e9a2d7cc...``) are byte-identical
to the working build's. The sign-off command passed every group it
finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 420 s
    PASS  bench        16 of 16 items passed, 434 s
    PASS  placement    3 of 3 items passed, 438 s
    PASS  crossings    8 of 8 items passed, 455 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  electrical   19 of 19 items passed, 488 s
    PASS  slack        39 of 39 items passed, 491 s
    PASS  corners      12 of 12 items passed, 492 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  grid         7 of 7 items passed, 513 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  constrained  19 of 19 items passed, 925 s
    PASS  exceptions   3 of 3 items passed, 926 s
    PASS  sdc          21 of 21 items passed, 927 s
    Killed

The DRC step now ran without growing (3.9 GB at 35 minutes). At 35 minutes
the LVS step began, and the sign-off process grew from 3.9 to 36.3 GB in
six minutes; the kernel stopped it out of memory at 46.9 GB (09:25), before
any deck or extraction had reported. The own checks then all passed, as in
runs/18_release.rst, with the clock check on the filled layout at 0.145 ns
worst tree pin, 1.753 ns insertion and 0.266 ns skew (slow), the views'
arcs within 0.118% of the layout's own timing, and the timing with the fill
as in runs/17_fill.rst (setup +0.626 ns, hold +0.084 ns with the fill)::

    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict missing
    signoff: FAIL on the sign-off verdict

A second try in the same clone and build, with 80 GB of swap added to the
machine, reached the LVS step after 28 minutes; the sign-off process then
held 47 GB of memory and 56 GB of swap 19 minutes later, still growing by 3
to 5 GB a minute, with no extraction begun, and was stopped by hand.

The LVS step, before it extracts, looks for filler shapes that touch drawn
metal; to find them it takes every drawn shape of each layer that carries
fill over the whole layout, the memories' layouts included, so the 1.4
billion Metal1 shapes of the memories are taken whatever the fill's
distance from them (and the memories' 0.44 billion Metal2 shapes with them).
Only a layout without Metal1 fill, and perhaps without Metal2 fill, would
get past it: Metal2 without fill is at 15% against the kit's minimum of
35%, and Metal1 without fill keeps 0.7 points over its minimum against its
38% target. Drawing the fill on the drawing layers in place of the kit's
filler layers would hide it from the kit's filler rules. Neither is done:
both would change the design to suit the command. LVS goes on signoff/pending,
``suleja_cas:lvs``, with a reason that starts with ``tool:``, and two checks
stand in (doc/checks.rst, Fill isolation):

- the sign-off command's LVS of the same layout without fill, the GDS that
  the fill stage starts from (same database, cells, wiring and decoupling
  cells), with a copy of the configuration that names it;
- ``make fill-isolation``: no filler shape touches a drawn shape of its
  layer or a cut, and no Activ filler meets Activ, GatPoly or Cont, with a
  broken copy that fails it.

Every other check, on the filled layout
---------------------------------------

In the same clean build (no stage rebuilt), every check of the sign-off
command but LVS ran on the filled layout by ``--only``, eight cores, with an
output folder of its own, from 10:27::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 395 s
    PASS  bench        16 of 16 items passed, 396 s
    PASS  crossings    8 of 8 items passed, 415 s
    PASS  placement    3 of 3 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  grid         7 of 7 items passed, 453 s
    PASS  parasitics   3 of 3 items passed, 463 s
    PASS  electrical   19 of 19 items passed, 464 s
    PASS  slack        39 of 39 items passed, 465 s
    PASS  corners      12 of 12 items passed, 465 s
    PASS  clocks       16 of 16 items passed, 1188 s
    PASS  constrained  19 of 19 items passed, 1206 s
    PASS  exceptions   3 of 3 items passed, 1206 s
    PASS  sdc          21 of 21 items passed, 1208 s
    FAIL  gatesim      19 of 24 items passed, 5639 s
            fail final/test=phase_wrap: fails from seed3: no verdict after 20 minutes; ...
            fail final/test=soft_reset: ... not run, since test=phase_wrap.seed3 had timed out
            (and likewise decoder, capture, owed)
    PASS  macros       15 of 15 items passed, 6036 s
    PASS  power        4 of 4 items passed, 6040 s
    PASS  routing      6 of 6 items passed, 6050 s
    PASS  ir           2 of 2 items passed, 6158 s
    PASS  mutants      2 of 2 items passed, 6280 s
    PASS  rtl          7 of 7 items passed, 6526 s
    FAIL  drc          3 of 5 items passed, 6820 s
            fail rule/M1.k: 1 of '5.16. M1.k: Max. global Metal1 density [%]: 60.00.' at (638.40, 829.92) in suleja_cas
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (638.40, 829.92)
              in suleja_cas [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL suleja_cas (not signed off): 27 passed; failed: gatesim, drc; not applicable:
      frozen, rebuilt, levels, faults; not run: lvs

DRC: the GDS is the database's (gds/wires, gds/cells pass), and the kit's
main deck, 590 rules with the filler rules among them, finds no marker with
the fill drawn. Of the kit's density rules, two fail. TopMetal2's global
minimum is the chip's rule (signoff/pending). Metal1's global maximum
fails on a misreading: the deck's report gives::

    Activ      Density % = 49.85%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 125.00%  [Min = 15.00%]
    Metal1     Density % = 89.97%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.09%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.07%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 41.25%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.47%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 34.19%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

A density over 100% (GatPoly) cannot be drawn: in the deep mode that the
sign-off command gives it, the deck adds up each cell's area without
merging the shapes that overlap between instances, as in the memories'
arrays and the rows' rails. On the layers without cells or memories below
them (Metal4, Metal5, TopMetal1) it agrees with ``make density`` to the
hundredth; on Activ, GatPoly, Metal1, Metal2 and, slightly, Metal3 it reads high. ``make
density`` merges each layer, memories included, and reads Metal1 at 37.86%,
GatPoly 23.02% and Activ 37.44%, every rule met. Metal1's maximum goes on
signoff/pending with a ``tool:`` reason, and ``make density`` stands in. The
deck's minimum rules pass on the same overcounted areas, so their pass shows
less than it seems; ``make density`` finds them met on the merged layout.

The DRC step spent about 90 minutes preparing the layout for the decks
(holding it to the database and keeping the memories' shapes near other
drawing), at up to 28.3 GB, one core busy; while it did, the command's other
groups made no progress. The gatesim failure is of that kind: the
simulation log of ``test=phase_wrap.seed3`` ends with the run finished in
5 s (``$finish at 376us; walltime 5.173 s``) at 10:56, and the command
declared it without a verdict 20 minutes later. Run alone on the same build
(``--only gatesim``, four cores), gatesim passed::

    PASS  gatesim      24 of 24 items passed, 130 s

Power, IR drop, routing, macros, mutants and rtl were also run alone, beside
the DRC step's deck, and passed as they did in the long run::

    PASS  power        4 of 4 items passed, 147 s
    PASS  macros       15 of 15 items passed, 287 s
    PASS  ir           2 of 2 items passed, 288 s
    PASS  routing      6 of 6 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 434 s
    PASS  rtl          7 of 7 items passed, 465 s
    figures: wire_length_um=2.5286e+06 power_mw=30.181

Power is 30.181 mW at the typical corner, of which leakage 0.043 mW; the
static drop is 0.042% on VDD (0.503 mV) and 0.032% on VSS (0.388 mV). rtl
proved 4,660 of 4,906 registers' next states and 81 of 81 outputs, and found
no difference on the rest in 64 random runs of 20,000 cycles.

LVS of the layout without fill, by the sign-off command with a copy of the
configuration that names ``build/flow/unfilled.gds`` (``make lvs-unfilled``;
``d8737a33...``, the same in the working build), two cores::

    PASS  lvs          12 of 12 items passed, 1342 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
              RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

with 0 opens, 0 shorts, 0 port faults, 0 devices outside the netlist's
cells, and 116,788 instances, 43,571 nets and 184 ports compared.

Beside them
-----------

The kit's extra DRC rules ran outside sign-off on the release GDS
(``e9a2d7cc...``, the working build's, byte-identical to the release run's),
in deep mode with two threads, in 5,589 s at about 1 to 2 GB: 292 rule
checks (272 rules), no marker::

    Number of DRC errors for maximum rule set: 0

The 1,997 pSD markers of the first filled layout (runs/18_release.rst) are
gone, and so is any other marker of these rules.

``make fill-isolation`` on the release GDS (``scripts/fill_isolation.py``)::

    Metal1       21153 filler shapes, 0 touching drawn Metal1, 0 under Cont, 0 under Via1
    Metal2       86605 filler shapes, 0 touching drawn Metal2, 0 under Via1, 0 under Via2
    Metal3       65537 filler shapes, 0 touching drawn Metal3, 0 under Via2, 0 under Via3
    Metal4       85104 filler shapes, 0 touching drawn Metal4, 0 under Via3, 0 under Via4
    Metal5      104992 filler shapes, 0 touching drawn Metal5, 0 under Via4, 0 under TopVia1
    TopMetal1     7661 filler shapes, 0 touching drawn TopMetal1, 0 under TopVia1, 0 under TopVia2
    Activ         5872 filler shapes, 0 meeting Activ, 0 meeting GatPoly, 0 meeting Cont
    PASS fill isolation: every filler shape floats

``make fill-power`` with the activity of this clean build's sign-off run
(the ``--only`` run above) gives, at the typical corner in the functional
mode::

    fill-power: typical, func: without fill 30.142 mW (switching 9.171),
      with fill 30.413 mW (switching 9.442), +0.270 mW (0.90%)

The project's extraction without fill gives 30.142 mW where sign-off's gives
30.181 mW. The 536 pins of memory read data have no activity in this
measurement (the timer takes a load's activity from its driver, and sets
none on a memory output), so their nets' switching is left out of both
figures.
