Release 1.4 layout
==================

Sign-off command: ``signoff 1.6d``. The RTL now holds each multiplier
lane's operand B register between operations (release 1.3's change, applied
to ``rtl/`` at ``48e3d09``) and ends a burst at one edge for every observer
(``b2e90af``). No metal-only change could carry the second set of repairs,
so the design was laid out again from synthesis with the same flow. The
outline, the pins, the memory places and the power grid's plan are release
1.2's, and the DEF's pins are identical to release 1.2's. The whole sign-off
run below renewed runs/signoff.csv (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8``) on the layout of commit ``9db7b5e``.

.. image:: relayout.png
   :width: 420
   :alt: spare cells of the release 1.4 layout, drawn as boxes 4 um larger than the cells

The picture is ``build/flow/spares.png`` from ``make final``, with each
spare cell drawn 4 um larger all round.

Runs on the way
---------------

- **The operand B load alone (``48e3d09``).** Global placement spread the
  interpolator's registers through the channels, their mean at (347, 1109)
  um against (736, 1406) um in release 1.2. Setup read -0.49 ns after
  placement and -3.11 ns after routing, where 3,326 gcell edges ended 8,408
  tracks over their adjusted capacity. The routed repair left an inverter
  pair 223 um apart on the column's west edge, and sign-off found setup at
  -0.890 ns (``u_interpolator.a_fraction[2]`` to ``b_d1[17]``, through
  ``rebuffer10266`` driving 632 fF), with 6 pins over the slew limit and 2
  over the load limit. The RTL changed before this was taken further.
- **With the burst-end repairs (``b2e90af``).** The new netlist placed as
  release 1.2's did, the interpolator at (772, 1370) um, with +0.51 ns after
  placement and +0.48 ns after routing. Sign-off ended in SIGNOFF OPEN on
  TM2.c alone, with setup +0.926 ns. Three own checks failed. The floorplan
  check, placed and routed, found 35 spare counts by region off release
  1.2's table, and the clock check found one tree pin at 0.260 ns at the slow
  corner with the fill (``clkbuf_3_0__f__00409_/A``, 0.212 ns typical,
  0.178 ns fast).
- **Spares.** The multiplexers, OR gates and buffers sized for the operand B
  change were taken out of the clusters, since the RTL now holds the
  registers. With the old cover (140 um, a cluster of its own beyond 145 um)
  detailed placement moved ``u_engine.u_reciprocal.a[11]`` by 15.4 um, to
  155.9 um from a cluster. Covering to 130 um and keeping 20 um after the
  stage's legalization gave 85 clusters (1,026 spares, 2.45% of the logic).
  Covering to 130 um and giving a register left beyond 135 um its own cluster
  gave 65 clusters (786 spares, 1.88%), with the farthest register at
  135.8 um. The region table of the floorplan check is now this layout's.
- **Clock tree.** On that layout the slowest tree pin was 0.179 ns at the
  slow corner (``clkbuf_3_2__f__00409_/A``). Net ``_00409_`` is the feed
  port's pack gate output, and two of its registers
  (``u_feed_port.load_addr[6]`` and ``[7]``) sit in the means channel, so a
  ``sg13g2_buf_16`` in the burst channel drove about 1 mm of wire round the
  east end of ``u_burst1`` and ``u_means``. Two general fixes did worse. A
  buffer every 200 um of tree wire (1,243 tree buffers) raised insertion to
  3.081 ns, over the 2.7 ns limit. Repairing long clock nets over 400 um (19
  buffers in 13 nets) raised skew to 0.783 ns and put a ``sg13g2_buf_2`` at
  0.192 ns. The tree stage now gives the loads that a tree net reaches only
  round a memory a ``sg13g2_buf_16`` of their own at the east end of their
  band, as the channel taps do for the clock port. Six were placed, each for
  one load.

Own checks and pending rows
---------------------------

``make signoff`` counts an own check as open when it fails and
signoff/pending has a row under its key. Release 1.3's clock check and its
fault run shared one key, as did its release proof and that fault run, so
one row excused every failure of both. Each own check now keys at most one
row and a fault run none. The macro was run once on two stand-in targets
that fail, a clock check that never ran and a fault run that passed its bad
input, with a row under the clock check's old key in a scratch copy of
signoff/pending:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - entry
     - before (``e4ae5a3``)
     - after
   * - clock check, never ran
     - OPEN (listed as ``clock_skew``)
     - FAIL
   * - its fault run, passed
     - OPEN (listed as ``clock_skew``)
     - FAIL
   * - own checks that fail outside signoff/pending
     - 0, exit 0
     - 2, exit 1

Result
------

The columns are the layouts of the three commits.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``48e3d09``
     - ``b2e90af``
     - ``9db7b5e``
   * - cells of synthesis
     - 37,625
     - 37,515
     - 37,510
   * - setup, sign-off (slow)
     - -0.890 ns
     - +0.926 ns
     - +0.970 ns
   * - hold, sign-off (fast)
     - +0.055 ns
     - +0.083 ns
     - +0.064 ns
   * - spares, clusters
     - not kept
     - 986 in 57
     - 786 in 65
   * - slowest tree pin, slow, with fill
     - not run
     - 0.260 ns
     - 0.145 ns
   * - insertion, skew (slow, with fill)
     - not run
     - 1.771, 0.346 ns
     - 1.899, 0.400 ns
   * - power (typical, sign-off workload)
     - not run
     - 30.99 mW
     - 30.99 mW

On ``9db7b5e`` every group of the sign-off run passes but ``drc``, which is
open on TM2.c alone (``tool:``, as in release 1.2)::

    OPEN  drc          3 of 4 items passed, 586 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    PASS  rtl          7 of 7 items passed, 550 s
            note: not a full proof: 246 of 15929 compare points rest on 20000 random cycles ...
    SIGNOFF OPEN suleja_cas (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layout:

- ``make clock-check``: insertion 1.899 ns, skew 0.400 ns and the slowest
  tree pin 0.145 ns (``clkbuf_0__00399_/A``) at the slow corner with the
  fill; 1.222, 0.270 and 0.097 ns typical; 0.840, 0.192 and 0.072 ns fast.
- ``make check-floorplan`` and ``check-floorplan-routed``: pass, 786 spares
  in 65 clusters, 41,850 logic cells, the farthest register 135.8 um from a
  cluster.
- ``make scan-check``: eight chains of 696 (six), 694 and 81 flops, 4,951
  with the 71 spare flops, every chain shifting without error.
- ``make views-check``: every port arc within 0.157% of the layout's own
  timing (``scan_out[6]``, fast).
- ``make netlist-bench``: 17 of 17 bench runs on the final netlist.
- ``make fill-timing``: setup +0.776 ns and hold +0.073 ns with the fill
  (+0.970 and +0.064 ns without), at the slow and fast corners.
- ``make density``: Metal2 at 36.67% over the outline and 27.97% in its
  lowest 800 um window (35.95% and 27.75% in release 1.2), every other layer
  within the kit's limits but TopMetal2.
- ``make fill-power``: 30.948 mW without and 31.247 mW with the fill
  (+0.299 mW, 0.96%) at the typical corner.
- ``make equivalence-final``, ``make operand-trace`` and every fault run
  pass.

The kit's extra rules (``sg13g2_maximal``, deep mode, two threads), outside
sign-off, ran on the same GDS (``a526e7d5...``) in 2,676 s at 2.4 GB: 292
rule checks, 0 errors. On the GDS of ``b2e90af`` they had also found 0 errors
in 3,474 s.

Not run
-------

- The first two layouts were not taken through the own checks beyond what
  is listed above.
