Clock tree without slow edges
=============================

Run 7 signed off, but its clock tree had slow edges inside it. The constraints
now limit the clock-path transition to 0.15 ns in both modes (floorplan
notes, Clock-path transition), and the clock check reads the slew at every
pin of both trees at each corner and mode and fails ``make signoff`` on any
pin over the limit. Measured that way, with the slow corner's capacitance
raised by 1.12 as for the timing views, run 7 had 13 tree pins over the limit
at the slow corner::

    slew: 7143 tree pins, worst 0.296 ns at clkbuf_2_0__f__00455_/A, 13 over 0.150 ns

This run finds the causes, mends them in the placement and clock tree stages,
and carries the design from synthesis to GDS again. The RTL is unchanged.

The LLR store's address registers
---------------------------------

The worst pins were in the subtree of ``u_llr_store.u_store_gate``. Its 21
registers are the store address (``store_addr``, 9 bits) and the store data
(``store_data``, 12 bits) of the LLR memory. The data registers sat south of
``u_llrs``, next to its pins. The address registers sat in the means
channel, about 500 um and two memories away, because their data comes from
the wait counter (``pair_count``, ``expected``), and the placer, spreading
the logic evenly at its density target, put that counter and its compare
logic in the free means channel, between the LLR input port in the south and
the wait control by the sequencer in the east. The same pull took the
detector's read address registers (``llr_read_addr``) and ``store_write``
there too: 19 of the memory's 32 input registers were over 60 um from its pin
edge, the farthest 504 um. The gate's subtree then spanned ``u_llrs`` and
``u_covs``.

The global placement stage now fixes every register that reaches the LLR
memory's address, data or control pins through logic alone in the three rows
below its capture registers, before the rest is placed. The counter follows
them south, and the gate's subtree stays beside the memory. The other four
memories' input registers were within their own channels (up to 166 um from
the pin edge for the means memory), so they stay free.

Nets across the memories
------------------------

With the LLR store mended, nine pins stayed over the limit. Each was on a
net of the main tree whose loads lay on both sides of a memory, such as
``clknet_6_10__f_core_clk`` with loads between y = 700 and 947 um across
``u_covs``: Metal1 to Metal4 are blocked over a memory and Metal5 runs east
and west, so the router took such nets round the east end of the column,
1,000 to 1,800 um of wire for loads 350 um apart. The tree builder clusters
by distance and does not see the detour.

The clock tree stage now puts a tap buffer at the east mouth of each space
that memories close on both sides (the means channel with 183 clock pins,
the burst channel with 56 and the north band with 10), which takes every
clock pin inside it before the tree is built. The builder balances the
branch behind a tap like a gated branch, and no tree net spans a memory. The
memory clock buffers now count the way round the memories when they pick
their leaf, and ``u_burst1``, whose burst channel leaves had no free fanout,
hangs one level higher.

Tried and left
--------------

- The limit in the constraints alone: the builder aims at 0.115 ns at the
  register pins but not inside the tree, and 25 pins were over, with a skew
  of 0.704 ns.
- Sink clusters of at most 100 um (15 over), and a buffer at least every
  151 um as well (insertion delay 2.9 ns, over the limit).
- Listing each tap's net and each gated net for the builder: two pins over,
  but the branches were not balanced and the skew was 1.95 ns.
- Raising tree buffers on the placement estimate of their wires, at
  thresholds of 0.09 and 0.10 ns and in one or more rounds: between 0 and 3
  pins over, at 0.148 to 0.189 ns. The estimate misses the routed length of
  a few nets by up to half, so the outcome changed with each threshold.

The kept stage sizes the tree on global-route parasitics instead: every
tree buffer whose loads see over 0.12 ns is raised a size, in rounds until
none is (21 raised, then none). A lone first buffer behind a clock gate moves
beside the gate, since the kit has one size of gate and its output wire
counted, and is lowered to ``sg13g2_buf_8`` where its loads allow (one).

Before and after
----------------

Clock figures are ``make clock-check`` on the final layout, func mode (shift
gives the same), with the capacitance factors of the timing views. Slack is
sign-off's, whole run for run 7 and ``--only slack`` for run 11.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 11
   * - tree pins over 0.15 ns, slow
     - 13
     - 0
   * - worst tree slew, slow / typical / fast (ns)
     - 0.296 / 0.243 / 0.204
     - 0.143 / 0.109 / 0.088
   * - insertion delay of core_clk, slow / typical / fast (ns)
     - 1.811 / 1.249 / 0.909
     - 1.735 / 1.105 / 0.757
   * - skew of core_clk, slow / typical / fast (ns)
     - 0.386 / 0.308 / 0.246
     - 0.259 / 0.167 / 0.123
   * - clock buffers
     - 1,015
     - 915
   * - hold delay cells
     - 714
     - 533
   * - setup slack, func slow (ns)
     - +0.701
     - +0.265
   * - hold slack, func fast (ns)
     - +0.064
     - +0.078

The run 7 column is the same layout that run 10 signed off; its clock figures
differ from those of run 9 because the check now scales the capacitance per
corner. Synthesis to GDS took about 90 s on 8 threads, and the layout is the
same file, bit for bit, when built again.

Global routing of the placed design (``make groute``) now ends 1,854 tracks
over the adjusted capacity, against 188 in run 7, all of it at the east
mouths of the means and burst channels and within the free tracks; the
detailed route has no violation.

Setup slack fell from +0.701 to +0.265 ns. The worst paths now run from one
register of the engine's runner (``u_engine.u_runner.g_register[18]``,
``stored[12]``) to ``u_interpolator.input_window[9]``, ``[8]``, ``[25]`` and
``[14]``, across the block, through stages whose small drivers see 100 to
300 fF of wire and edges of 0.95 to 1.55 ns. The flow reads that path 0.6 ns
better than sign-off, since its nominal extraction misses more on such
stages than on the rest, so its repairs left it alone. Two tries to close
the gap were not kept: a setup margin of 0.4 ns in the routed repair changed
nothing, because the flow already saw 0.87 ns, and a limit of 0.75 ns on all
data transitions moved the placement so that a clock gate's pin saw 0.220 ns.
Sign-off of this layout, ``--only slack,electrical,clocks``, passes all 74
items::

    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        39 of 39 items passed, 97 s
    PASS  clocks       16 of 16 items passed, 220 s
    figures: period_ns=8.695 setup_slack_ns=0.26455 hold_slack_ns=0.078067

Not checked here: the whole sign-off of this layout, which the release run
makes (runs/14_release.rst).
