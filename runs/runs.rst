Runs
====

Every run is of the full design. Up to run 4 the figures are at the slow
corner with ideal clocks, so hold is before any repair. Run 5 has the clock
tree and timing is over the slow and fast corners. Runs 6 and 7 are routed, and
their timing is sign-off's, on extracted wires in both modes at both corners. The
DRC column is the router's own count up to run 8. Run 9 gives the count of the
kit's deck, which had not finished before.
Area is cells and macros after the last stage of the run. Records from run 15
on name the sign-off command's version (``signoff 1.6d``); the earlier ones
do not, so runs 10, 12 and 14 cannot show which version judged them.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (tracks)
     - DRC
     - area (um2)
   * - 1_first_placement
     - 39,012
     - global route
     - +0.52 placed, +0.55 routed
     - 0
     - -0.73
     - 1,826
     - not run
     - 1,166,082
   * - 2_channels (margin, chains)
     - 39,012
     - global route
     - +0.57 routed
     - 0
     - -0.70
     - 1,846
     - not run
     - not recorded
   * - 2_channels (96 um)
     - 39,012
     - global route
     - -0.22 routed
     - -0.22
     - -0.70
     - 1,010
     - not run
     - not recorded
   * - 3_capture_registers (before)
     - 37,233
     - global route
     - +0.46 placed, +0.74 routed
     - 0
     - -0.70
     - 619
     - not run
     - 1,163,947
   * - 3_capture_registers
     - 37,233
     - global route
     - +0.50 placed, +0.66 routed
     - 0
     - -0.69
     - 566
     - not run
     - 1,164,150
   * - 4_platform_views
     - 37,126
     - global route
     - +0.50 placed, +0.33 routed
     - 0
     - -0.68
     - 271
     - not run
     - 1,162,214
   * - 5_clock_tree
     - 37,126
     - clock tree, hold repair
     - +0.71
     - 0
     - +0.10
     - not routed
     - not run
     - 1,199,979
   * - 6_route
     - 37,581
     - detailed route
     - +0.769
     - 0
     - +0.042
     - 167 at global route
     - 0
     - 1,205,566
   * - 7_chain_ends_and_skew
     - 37,581
     - detailed route, GDS
     - +0.701
     - 0
     - +0.064
     - 188 at global route
     - 0
     - 1,205,881
   * - 8_whole_signoff (layout of run 6)
     - 37,581
     - sign-off, stopped before the decks
     - +0.769
     - 0
     - +0.042
     - 0 after detailed route
     - not counted
     - 1,205,566
   * - 9_clean_signoff (layout of run 7, rebuilt)
     - 37,581
     - whole sign-off and own checks
     - +0.701
     - 0
     - +0.064
     - 0 after detailed route
     - 0 (kit deck, main rules)
     - 1,205,881
   * - 10_signoff_pass (layout of run 7)
     - 37,581
     - whole sign-off, SIGNOFF PASS, recorded
     - +0.701
     - 0
     - +0.064
     - 0 after detailed route
     - 0 (kit deck, main rules)
     - 1,205,881
   * - 11_clock_tree
     - 37,581
     - detailed route, GDS
     - +0.265
     - 0
     - +0.078
     - 1,854 at global route
     - 0 (router)
     - 1,203,258
   * - 12_recorded_signoff (layout of run 11)
     - 37,581
     - whole sign-off, SIGNOFF PASS, recorded
     - +0.265
     - 0
     - +0.078
     - 0 after detailed route
     - 0 (kit deck, main rules)
     - 1,203,258
   * - 13_extra_drc (layout of run 11)
     - 37,581
     - the kit's DRC deck outside sign-off, extra rules included
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 (147 main rules without the filler tables, 292 extra rules)
     - 1,203,258
   * - 14_release (layout of run 11, clean checkout)
     - 37,581
     - whole sign-off with the release bars, SIGNOFF PASS
     - +0.265
     - 0
     - +0.078
     - 0 after detailed route
     - 0 (kit deck, main rules)
     - 1,203,258
   * - 15_rtl_check (release 1.0 netlist and layout)
     - 37,581
     - a clean rerun of release 1.0 failed rtl; the rtl check alone, seven draws, and the operand trace
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 1,203,258
   * - 16_release (1.0.1, layout of run 11, clean checkout)
     - 37,581
     - whole sign-off with the release bars, SIGNOFF PASS; the rtl check again with two other draws, and a recorded whole repeat, SIGNOFF PASS
     - +0.265
     - 0
     - +0.078
     - 0 after detailed route
     - 0 (kit deck, main rules)
     - 1,203,258
   * - 17_fill (release 1.0 netlist, fill stage, routed repair on sign-off parasitics)
     - 37,581
     - fill to the kit's density rules, timing with the fill counted, views and clock check on the filled layout
     - +0.657 (+0.626 with fill)
     - 0
     - +0.078 (+0.084 with fill)
     - 0 after detailed route
     - not run here (release run)
     - 1,203,263
   * - 18_release (1.1, commit 04aa88a, clean checkout)
     - 37,581
     - whole sign-off without the release bars: every group it finished passed and every own check, then the command ran out of memory in its decks step, no verdict; the rest by --only; extra DRC rules 1,997 pSD markers
     - +0.657 (+0.626 with fill)
     - 0
     - +0.078 (+0.084 with fill)
     - 0 after detailed route
     - not judged by sign-off; extra rules 1,997 (pSD)
     - 1,203,263
   * - 19_release (1.1, commit 7d12b9c, clean checkout)
     - 37,581
     - whole sign-off without the release bars: every group it finished passed and every own check, then its LVS step ran out of memory (and of 80 GB of swap on a second try), no verdict; every other check by --only on the same build; LVS on signoff/pending (tool:), stand-ins pass
     - +0.657 (+0.626 with fill)
     - 0
     - +0.078 (+0.084 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: M1.k read 89.97% (the stream's memory copies, run 20), TM2.c (chip); extra rules 0
     - 1,203,263
   * - 20_lvs_memory (the LVS step's memory; commits 7c6cd5f, e01f8da)
     - 37,581
     - probes of --only lvs on release 1.1's GDS under a 20 GB limit; the memories streamed as drawn; --only lvs and drc on the mended layout
     - +0.657 (not rerun here)
     - 0
     - +0.078 (not rerun here)
     - 0 after detailed route
     - 0 markers; density: TM2.c (chip) only; LVS 12 of 12
     - 1,203,263
   * - 21_release (1.1.1, commit e01f8da, two clean checkouts)
     - 37,581
     - whole sign-off twice without the release bars: SIGNOFF OPEN, TM2.c (tool:) the only open item; every own check passes
     - +0.657 (+0.626 with fill)
     - 0
     - +0.078 (+0.084 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: TM2.c (chip); extra rules 0
     - 1,203,263
   * - 22_memory_xor (release 1.1's GDS stream of 7d12b9c, run again)
     - 37,581
     - per-layer XOR of each memory's cell in release 1.1's GDS without fill against the kit's layout: no difference on 27 layers of each memory; Metal1 agreed flat in tiles
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 1,203,263
   * - 23_spares (the layout of 3609bcf, working build)
     - 37,581, and 947 spare cells in layout
     - spare cells, re-close, whole sign-off with --record: SIGNOFF OPEN, TM2.c (tool:) the only open item; every own check passes
     - +0.974 (+0.862 with fill)
     - 0
     - +0.073 (+0.085 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: TM2.c (chip)
     - 1,222,744
   * - 24_release (1.2, commit 7f9c341, four clean checkouts)
     - 37,581, and 947 spare cells in layout
     - whole sign-off four times without the release bars: SIGNOFF OPEN, TM2.c (tool:) the only open item; every own check passes; netlist, DEF and GDS alike
     - +0.974 (+0.862 with fill)
     - 0
     - +0.073 (+0.085 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: TM2.c (chip); extra rules 0
     - 1,222,744
   * - 25_change (1.3, metal-only change on 1.2's base layers)
     - 37,620 resynthesized; 164 spares used in layout, no cell added
     - whole sign-off of the change with --record: SIGNOFF OPEN, every group passes but drc (TM2.c, tool:) and equiv (lane 2's products undecided, tool:); frozen 11 of 11
     - +0.109 (+0.038 with fill)
     - 0
     - +0.073 (+0.085 with fill)
     - 0 after the changed nets' route
     - 0 markers (main deck, filler rules); density: TM2.c (chip)
     - 1,222,744
   * - 26_relayout (1.4, layout of 9db7b5e, working build)
     - 37,510, and 786 spare cells in layout
     - new layout of the repaired RTL, whole sign-off with --record: SIGNOFF OPEN, TM2.c (tool:) the only open item; every own check passes
     - +0.970 (+0.776 with fill)
     - 0
     - +0.064 (+0.073 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: TM2.c (chip)
     - 1,216,512
   * - 27_release (1.4, commit a02f59b, two clean checkouts)
     - 37,510, and 786 spare cells in layout
     - whole sign-off twice without the release bars: SIGNOFF OPEN, TM2.c (tool:) the only open item; every own check passes; netlist, DEF and GDS alike
     - +0.970 (+0.776 with fill)
     - 0
     - +0.064 (+0.073 with fill)
     - 0 after detailed route
     - 0 markers (main deck, filler rules); density: TM2.c (chip); extra rules 0
     - 1,216,512
   * - 28_views_against_1_2 (1.2 rebuilt at 7f9c341 beside 1.4)
     - 37,581, and 947 spare cells in layout
     - final layout and views of release 1.2 rebuilt, DEF and GDS equal to release 1.2's; models of 1.2 and 1.4 compared arc by arc; feed hop timed from both
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,222,744

``relayout.png`` shows the spare cells of the release 1.4 layout, each
drawn 4 um larger, made by ``make final`` (``build/flow/spares.png``).
``change.png`` shows release 1.3's changed nets alone, their whole wiring
on Metal2 to Metal5, and each spare that the change uses as a box 4 um
larger all round (the darker squares), made by ``make change-final`` at
``e4ae5a3``. The other pictures are ``spares.png`` (the spare cells of the
release 1.2 layout, each drawn 4 um larger, made by ``make final``),
``fill.png`` and ``fill_zoom.png`` (the
filled layout of run 17, made by ``make fill-pictures``), ``route.png`` (the
routed layout of run 11, Metal1 to Metal5 and TopMetal1), ``place.png`` (legal placement) and
``congestion.png`` (every gcell over capacity after global route, drawn in
red). The -0.22 ns of the second 96 um run was one register-port read path
(``u_reg_port.rdata_hold[3]``) whose wire grew in global routing, before any
timing repair.
