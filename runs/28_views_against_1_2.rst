Release 1.4's timing models against release 1.2's
===================================================

Sign-off command: ``signoff 1.6d``. Release 1.4's models were not compared
with release 1.2's when release 1.4 was taken (runs/27_release.rst, Not
run). This record compares them arc by arc and times the feed hop from
both.

Release 1.2's views
-------------------

A clone of main checked out at ``7f9c341`` (release 1.2), with its own
build folder, ran ``make final`` and then ``make views`` with that commit's
scripts. It rebuilt release 1.2's layout byte for byte: final DEF
``49a62ed8...`` and filled GDS ``63f00f37...``, as in runs/24_release.rst.
Release 1.4's views are those of the layout of ``9db7b5e``, whose six
Liberty files are byte-identical to those of the release runs at
``a02f59b``.

Arcs
----

``make views-compare BEFORE_VIEWS=<release 1.2 views>`` at ``bd74ab2``
reads both models of each mode and corner at the operating point of the
views check (zero transition at every input and clock pin, 20 fF outside
every output) and lists each arc that moved by 1 ps or more. Every model
pair has the same arcs, 706 in each functional model and 711 in each shift
model, with none in one release alone. Moved by 1 ps or more:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - mode
     - slow
     - typical
     - fast
   * - func
     - 698 of 706
     - 692 of 706
     - 676 of 706
   * - shift
     - 703 of 711
     - 697 of 711
     - 681 of 711

The largest move in each port group, functional models (a positive move is
a later clock-to-output or a larger setup or hold requirement in release
1.4):

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 18 18

   * - port group
     - arc
     - arcs
     - largest move, slow
     - largest move, fast
   * - ``cfg_rst_n``
     - setup
     - 1
     - +24.7 ps
     - +5.1 ps
   * - ``core_rst_n``
     - setup
     - 1
     - +155.8 ps
     - +47.3 ps
   * - ``feed_in_data``
     - setup
     - 72
     - -284.6 ps
     - -130.7 ps
   * - ``feed_in_data``
     - hold
     - 72
     - +251.4 ps
     - +119.2 ps
   * - ``feed_in_ready``
     - clock-to-output, late
     - 2
     - +139.9 ps
     - +54.6 ps
   * - ``feed_in_ready``
     - clock-to-output, early
     - 2
     - +138.0 ps
     - +54.6 ps
   * - ``feed_in_valid``
     - setup
     - 2
     - -136.3 ps
     - -87.6 ps
   * - ``feed_in_valid``
     - hold
     - 2
     - +112.0 ps
     - +77.3 ps
   * - ``feed_out_data``
     - clock-to-output, late
     - 72
     - -609.8 ps
     - -196.7 ps
   * - ``feed_out_data``
     - clock-to-output, early
     - 72
     - -608.6 ps
     - -196.4 ps
   * - ``feed_out_ready``
     - setup
     - 2
     - -92.5 ps
     - -41.2 ps
   * - ``feed_out_ready``
     - hold
     - 2
     - +191.3 ps
     - +70.0 ps
   * - ``feed_out_valid``
     - clock-to-output, late
     - 2
     - +35.2 ps
     - +22.7 ps
   * - ``feed_out_valid``
     - clock-to-output, early
     - 2
     - +35.1 ps
     - +22.7 ps
   * - ``llr_in_data``
     - setup
     - 26
     - -162.5 ps
     - -70.0 ps
   * - ``llr_in_data``
     - hold
     - 26
     - +175.6 ps
     - +76.2 ps
   * - ``llr_in_ready``
     - clock-to-output, late
     - 2
     - +445.3 ps
     - +160.8 ps
   * - ``llr_in_ready``
     - clock-to-output, early
     - 2
     - +445.5 ps
     - +161.0 ps
   * - ``llr_in_valid``
     - setup
     - 2
     - +59.0 ps
     - -19.9 ps
   * - ``llr_in_valid``
     - hold
     - 2
     - +32.0 ps
     - +32.1 ps
   * - ``reg_ack``
     - clock-to-output, late
     - 2
     - +277.7 ps
     - +91.1 ps
   * - ``reg_ack``
     - clock-to-output, early
     - 2
     - +277.6 ps
     - +90.8 ps
   * - ``reg_addr``
     - setup
     - 16
     - +102.1 ps
     - +45.0 ps
   * - ``reg_addr``
     - hold
     - 16
     - -87.4 ps
     - -38.8 ps
   * - ``reg_rdata``
     - clock-to-output, late
     - 32
     - +405.3 ps
     - +125.6 ps
   * - ``reg_rdata``
     - clock-to-output, early
     - 32
     - +405.8 ps
     - +126.0 ps
   * - ``reg_req``
     - setup
     - 2
     - +56.6 ps
     - -6.7 ps
   * - ``reg_req``
     - hold
     - 2
     - -50.9 ps
     - +7.4 ps
   * - ``reg_wdata``
     - setup
     - 32
     - -60.1 ps
     - -18.0 ps
   * - ``reg_wdata``
     - hold
     - 32
     - +56.7 ps
     - +17.4 ps
   * - ``reg_write``
     - setup
     - 2
     - +85.7 ps
     - +22.5 ps
   * - ``reg_write``
     - hold
     - 2
     - -71.7 ps
     - -18.2 ps
   * - ``scan_in``
     - setup
     - 16
     - -225.9 ps
     - -85.3 ps
   * - ``scan_in``
     - hold
     - 16
     - +233.3 ps
     - +88.6 ps
   * - ``scan_out``
     - clock-to-output, late
     - 16
     - +561.3 ps
     - +208.5 ps
   * - ``scan_out``
     - clock-to-output, early
     - 16
     - +559.5 ps
     - +207.8 ps
   * - ``sym_out_data``
     - clock-to-output, late
     - 48
     - -822.7 ps
     - -245.9 ps
   * - ``sym_out_data``
     - clock-to-output, early
     - 48
     - -823.0 ps
     - -245.3 ps
   * - ``sym_out_ready``
     - setup
     - 2
     - +258.6 ps
     - +76.8 ps
   * - ``sym_out_ready``
     - hold
     - 2
     - -42.9 ps
     - +25.9 ps
   * - ``sym_out_valid``
     - clock-to-output, late
     - 2
     - -806.1 ps
     - -249.4 ps
   * - ``sym_out_valid``
     - clock-to-output, early
     - 2
     - -806.2 ps
     - -249.7 ps

The outputs moved most. Release 1.4's clock-to-output delays of the decoder
symbols are up to 0.82 ns shorter at the slow corner and those of the feed
copy up to 0.61 ns shorter, while ``scan_out``, ``llr_in_ready``,
``reg_rdata`` and ``reg_ack`` are 0.28 to 0.56 ns longer. These follow from
a new placement and clock tree of new cells at the same pins; the port
budgets hold in both releases, which sign-off checks on each layout.

Feed hop
--------

``make feed-hop`` at ``bd74ab2`` times two abutted copies from one model a
session (doc/integration.rst, Feed hop timing); with ``HOP_VIEWS_DIR`` it
read release 1.2's models. Slack in ns, functional models:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 12

   * - path
     - 1.2 setup, slow
     - 1.4 setup, slow
     - 1.2 hold, fast
     - 1.4 hold, fast
     - 1.2 hold, slow
     - 1.4 hold, slow
   * - words (``feed_out_data`` to ``feed_in_data``)
     - 5.272
     - 5.297
     - 0.596
     - 0.528
     - 1.608
     - 1.536
   * - ``feed_out_valid`` to ``feed_in_valid``
     - 5.908
     - 6.140
     - 0.650
     - 0.564
     - 1.801
     - 1.610
   * - ``feed_in_ready`` back to ``feed_out_ready``
     - 4.783
     - 4.629
     - 0.589
     - 0.579
     - 1.677
     - 1.636

The hop's hold slack at the fast corner, which bounds how far the clock
arrivals of neighbouring copies may differ, fell by 68 ps on the words and
stays above 0.5 ns. The shift models give the same hold slacks.

Not run
-------

- No chip-level timing: the row of two copies is the only arrangement
  timed, on one clock arrival and without wire between the pins.
- The ports other than the feed were compared arc by arc only; their
  budgets are checked by sign-off on each layout, not against the other
  release.
