Release 1.4 runs
================

Sign-off command: ``signoff 1.6d``.

Release 1.4 is commit ``a02f59b``: the layout of ``9db7b5e``
(runs/26_relayout.rst) with runs/signoff.csv renewed from its recorded run.
The netlist of synthesis is ``96262c6b...``, the final DEF ``bcd2c838...``,
the final netlist ``1650c4f0...``, the filled GDS ``a526e7d5...``, the LEF
of the views ``968330bc...`` and the spare map ``6f12d46e...``.

First and second run
--------------------

``git clone`` of main into two fresh folders beside the working checkout,
each with an empty build/ (a link to an empty folder under /var/cache),
checked out at ``a02f59b``, then ``make signoff SIGNOFF_CORES=6`` in each,
without the release bars, since a row is pending. The first started at
15:51 and took 2,122 s, the second started at 16:03 and took 2,261 s, beside
the working build's own checks and the kit's extra rules. Each rebuilt
synthesis, every layout stage, the fill and the GDS, byte for byte alike in
both clones and in the working build (netlist, DEF, final netlist, GDS, LEF
and spare map as above). The sign-off command took 744 s of the first run::

    OPEN  drc          3 of 4 items passed, 673 s
    PASS  rtl          7 of 7 items passed, 714 s
            note: not a full proof: 246 of 15929 compare points rest on 20000 random cycles ...
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN suleja_cas (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

Both runs ended the same way: **SIGNOFF OPEN**, 29 groups passed, ``drc``
open on TM2.c alone (``tool:``), the record check equal to runs/signoff.csv
on all 17 figures, and every own check passed::

    own checks of the layout: 0 failed outside signoff/pending
    signoff: verdict OPEN
    signoff: no failure outside signoff/pending

The kit's extra rules ran outside sign-off on the working build's copy of
the same GDS: 292 rule checks, 0 errors, in 2,676 s on two threads
(runs/26_relayout.rst).

TopMetal2 row tried again
-------------------------

``signoff run signoff/suleja_cas.toml --only drc -j 4`` at ``b5afc29``, with
``signoff 1.6d``, on the same GDS (``a526e7d5...``), took 448 s::

    OPEN  drc          3 of 4 items passed, 448 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (638.40, 829.92) in suleja_cas

The deck still judges the chip-wide TopMetal2 minimum over this block alone,
so the ``tool:`` row in signoff/pending stays, and ``make topmetal2-check``
still stands in.

Clean rebuild with content stamps
---------------------------------

At ``19c82bb``, whose make rules name the committed files of the views,
the pictures, the repair's extraction and the decoupling sites through
content stamps, a fresh clone with an empty build/ ran ``make final views``
in 278 s. It built the same synthesis netlist, final DEF, final netlist,
filled GDS, LEF, spare map and six Liberty models as above, byte for byte.

Not run
-------

- The release bars (``--release``), since TM2.c stays open for the chip.
- A comparison of release 1.4's timing models with release 1.2's, arc by
  arc. Release 1.2's views were not rebuilt on this machine. (Done later:
  runs/28_views_against_1_2.rst.)
- The machine's memory in use was not sampled during these runs.
