The kit's full DRC deck on the release layout
=============================================

Sign-off runs the main tables of the kit's KLayout deck, and above 10,000
cells its release bars leave out the extra rules (the deck
``sg13g2_maximal``). This run takes the kit's deck directly on the GDS of run
11 (``build/flow/final.gds``, the same file as the release's), outside
sign-off and beside other work, to see what the rest of the deck finds. No
fill is drawn, so the density rules are not run.

Main tables
-----------

All tables of the front and back end except the five filler tables ran in
one KLayout session (``run_drc.py --table=...``, deep mode, three cores), in
18 min 35 s and 10.5 GB at most. They executed 147 rules and found no
marker::

    KLayout DRC Check Passed: No DRC violations detected in the layout.
    Total DRC Run time: 1114.58 seconds

The filler tables (``activfiller``, ``gatpolyfiller``, ``metalnfiller``,
``topmetal1filler``, ``topmetal2filler``) were left out here. In a first try
on run 7's GDS, with two tables at a time, fifteen threads each and other
runs beside it, ``activfiller`` and ``gatpolyfiller`` were stopped by the
kernel at 46 GB in rule ``AFil.c1``, in tiling mode; fourteen other tables
of that try ended with no marker before it was stopped after 58 minutes.
Sign-off's own run of the main deck takes in the filler rules (``AFil.c1``,
``GFil.d``, ``M1Fil.c`` and 19 more among its 590), and it found no marker
on this layout (runs/12_recorded_signoff.rst).

Extra rules
-----------

The extra rules ran as their own KLayout session on the same GDS, in deep
mode with two threads on two cores, beside the recorded sign-off run. It
spent most of its time in the deck's first derivations, which log nothing,
and completed every rule after 1 h 41 min, with about 2.7 GB at most::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6040.98 seconds

The deck reported 292 rules, none with a marker. The earlier tries had been
stopped before any rule ended: after 75 minutes in sign-off's DRC with the
extra rules on, and after 58 minutes on run 7's GDS.

Not run: the density rules, since the macro draws no fill (the integration
notes give the density of each layer); the kit's antenna deck, since
sign-off's antenna check and the router's cover the macro's own nets. The
extra rules are not part of the sign-off configuration, so no later layout
is checked by them unless this run is repeated.
