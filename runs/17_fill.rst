Run 17: fill
============

The release 1.0 layout (run 11) drew no fill, and every layer but GatPoly was
below the kit's minimum density over the outline. This run adds the fill
stage to ``make final`` (doc/floorplan.rst, Fill) and closes timing with the
fill counted. Netlist and RTL are those of release 1.0 (freeze ``b8a7615``);
the layout changes in four places: fillers swapped for decoupling cells of
the same width, three drivers sized up by the routed repair on sign-off
parasitics, fill in the GDS, and nothing else. Commands and figures below are
from the working build of commit ``7a828e3``, with the sign-off command
``signoff 1.6d``; the release run of this layout is runs/18_release.rst.

What was tried, in order
------------------------

Each try was judged by ``make density`` (the kit's rule values, windows of
800 um stepped by 400 um) and, from the third on, by ``make fill-timing``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - try
     - result
   * - metal fill on one grid over the outline, 1.0 um from drawn metal, no
       decoupling cells
     - Activ 34.5% (Activ fill goes only where no cell stands: 24,271 um2);
       Metal2 22.6%, Metal3 26.0%, Metal4 27.5%, Metal5 26.2% over the
       outline. Most of the free Metal2 in the logic column is cut into gaps
       too narrow for a grid-aligned 1.0 um square.
   * - fillers swapped for ``sg13g2_decap_8`` and ``_4`` where no signal
       Via1 lands within 0.6 um (45,028 of 55,938)
     - Activ 37.2%, Metal1 38.1% over the outline, every window inside the
       kit's limits on both. Metal2 to Metal5 unchanged.
   * - grid fill, 0.45 to 0.5 um from drawn metal, smaller squares
     - Metal2 28.6%, Metal3 31.6%, Metal4 34.7%, Metal5 37.4%; windows down to
       21.4% on Metal2. A 100 um window in the south band showed why: drawn
       Metal2 10.5%, the space kept round it 55.6% of the window, fill 7.2%.
   * - one fill pattern per free piece, its origin chosen for the piece, in
       tiles of 100 um; fill keeps 1.5 um from clock nets and from the nets
       of setup paths under 1.0 ns
     - the same window took 15.1% of fill instead of 7.2%. Every layer
       within its limits. Setup at slow func fell from +0.265 to -0.029 ns
       with the fill counted (the worst path of release 1.0, -0.293 ns), and
       the clock check failed: one tree pin at 0.162 ns, over 0.15
       (``clkbuf_leaf_1_clknet_channel_0/A``, 0.143 ns without fill).
   * - fill also keeps 1.0 um from clock and critical wiring on the layers
       just above and below its own; the routed repair on sign-off
       parasitics before the fill (setup margin 0.45 ns)
     - kept: the table below.

The routed repair read the worst setup slack as +0.26 ns on the sign-off-like
extraction (sign-off: +0.265) where the router's own extraction had read
about +1.37 ns, and sized three cells up; the detailed route after it ended
with 0 violations and 0 antenna violations.

Kept layout
-----------

``make density`` on the filled GDS:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 18

   * - layer
     - over the outline
     - kit's limit
     - windows, min to max
     - kit's window limit
   * - Activ
     - 37.61%
     - 35 to 55%
     - 35.66 to 38.95%
     - 25 to 65%
   * - GatPoly
     - 23.06%
     - at least 15%
     - 19.68 to 23.95%
     - none
   * - Metal1
     - 38.62%
     - 35 to 60%
     - 37.91 to 38.89%
     - 25 to 75%
   * - Metal2
     - 35.94%
     - 35 to 60%
     - 27.78 to 37.40%
     - 25 to 75%
   * - Metal3
     - 37.02%
     - 35 to 60%
     - 29.12 to 39.25%
     - 25 to 75%
   * - Metal4
     - 41.25%
     - 35 to 60%
     - 32.45 to 44.36%
     - 25 to 75%
   * - Metal5
     - 48.47%
     - 35 to 60%
     - 36.18 to 58.16%
     - 25 to 75%
   * - TopMetal1
     - 34.19%
     - 25 to 70%
     - 30.08 to 35.16%
     - none
   * - TopMetal2
     - 0%
     - 25 to 70%
     - 0%
     - none

Fill drawn (``build/flow/fill_report.txt``): Metal1 52,253 um2, Metal2
444,650, Metal3 389,620, Metal4 493,655, Metal5 800,700, TopMetal1 449,432,
Activ 33,408; 45,019 fillers swapped for decoupling cells.

``make fill-timing``, worst slack in ns, without fill (as sign-off extracts)
and with the fill as grounded wiring:

::

    corner  mode     setup ns  with fill   change   hold ns  with fill   change
    slow    func        0.657      0.626   -0.031     0.236      0.244    0.008
    slow    shift       7.671      7.584   -0.086     0.236      0.244    0.008
    typ     func        2.373      2.338   -0.034     0.142      0.146    0.005
    typ     shift      10.757     10.709   -0.049     0.142      0.146    0.005
    fast    func        2.926      2.909   -0.017     0.078      0.084    0.006
    fast    shift      12.525     12.500   -0.025     0.078      0.084    0.006
    fill-timing: PASS

The total net capacitance of the nominal extraction rises from 398.0 to
436.0 pF with the fill.

``make clock-check`` on the filled DEF, slow corner, both modes:

::

    PASS slow func: core_clk 1.487/1.753/1.642 skew 0.266, cfg_clk 0.713/0.756/0.728 skew 0.043,
         slew 0.145 ns at clkbuf_leaf_1_clknet_channel_0/A, clock pins 0.116 ns

``signoff run --only timing --record`` on this layout: every timing check
passed (slack 39 of 39, electrical 19 of 19), setup 0.65714 ns, hold
0.078067 ns, written to runs/signoff.csv.

Pictures, made by ``make fill-pictures`` from ``build/flow/final.gds``:
``runs/fill.png`` (the outline with the fill of every layer and the
TopMetal1 straps; the darker patches are the dense logic of the south band,
where the routing and the space kept round critical nets leave least room)
and ``runs/fill_zoom.png`` (60 x 40 um of the south band at x 1,000 um,
y 300 um: Metal2 in white, Metal3 in red, fill hatched).

Not checked in this run: the whole sign-off, DRC and LVS with the fill, which
the release run makes (runs/18_release.rst).
