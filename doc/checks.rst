Scan, reset and TopMetal2 checks
================================

The sign-off command does not shift the scan chains, does not simulate a
reset from an unknown state and does not look at TopMetal2, so we keep three
short checks of our own for these. Each has a make target, and a second target
that runs it on a broken copy of its input and passes only when the check
fails there. The targets are in ``mk/checks.mk`` and write under
``build/checks/``. The simulator and its options are in ``tools/sim.mk``, as
``tools/README.rst`` describes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - runs
   * - ``scan-check``
     - chain walk and shift simulation of ``SCAN_NETLIST``
       (default ``build/flow/place.v``)
   * - ``scan-check-fault``
     - the same on a copy with one chain link cut
   * - ``reset-check``
     - reset simulation of the RTL top and of ``RESET_NETLIST``
       (default ``SCAN_NETLIST``)
   * - ``reset-check-fault``
     - reset simulation of RTL with the reset of ``feed_out_valid`` removed
   * - ``topmetal2-check``
     - TopMetal2 search in the last DEF, the final GDS and the memories' GDS
   * - ``topmetal2-check-fault``
     - the same on a DEF copy and a GDS copy with one TopMetal2 shape
   * - ``own-checks``
     - all six, with a closing count of passed and failed

For the final netlist, run ``make scan-check reset-check
SCAN_NETLIST=build/flow/final.v CHECKS_DIR=build/checks/final``.


Scan shift
----------

``scripts/scan_chains.py`` finds each chain in the netlist. It starts at
``scan_out[i]`` and walks back through buffers, delay cells and inverters to
the Q of a scan flop, then on from that flop's scan data input (SCD), until it
reaches ``scan_in[i]``. It prints the length, clock and inversion of each
chain. It fails on a link driven by anything else, on a loop, on a chain
clocked by the wrong port (``core_clk`` for chains 0 to 6, ``cfg_clk`` for
chain 7), on a scan flop that is on no chain and on a register without scan.

``tests/scan/scan_shift_tb.sv`` then simulates the netlist with the kit's cell
and memory models, in four states and without timing. ``test_mode`` and
``scan_en`` are high, both resets are released, and the clocks run at the
shift period of 40 ns. Chains 0 to 6 shift together on ``core_clk`` while
``cfg_clk`` is stopped, then chain 7 shifts on ``cfg_clk`` alone, so a flop of
the wrong domain breaks its chain. Each chain of length L takes L + 256 bits:

- 64 bits of 0101;
- 64 zeros with a single one, placed differently for each chain;
- L + 128 bits of a 16-bit LFSR, seeded differently for each chain.

``scan_in`` changes at the start of each cycle and ``scan_out`` is read 15 ns
later, before the rising edge. From cycle L on, every bit read must equal the
bit driven exactly L cycles earlier, so a chain one flop longer or shorter,
or two chains exchanged, gives errors. The 256 bits compared per chain must
all match.

The fault run ties the SCD of flop 100 of chain 3 to 0 in a copy of the
netlist. The walk must fail on the copy, and the shift, run with the lengths
of the intact netlist, must fail too.


Reset
-----

``tests/reset/reset_tb.sv`` runs the RTL top (the files of ``design.json``)
and the netlist in turn, both in four states from X, with no random start.
``core_clk`` runs at 8.695 ns and ``cfg_clk`` at 20 ns, 3.1 ns apart.
``test_mode`` and ``scan_en`` are low. Both resets go low at time 0 and are
held for 100 ns, the minimum of the interface notes. The inputs then stay idle
(valids and ``reg_req`` low, both ready inputs high) for 400 core cycles. One
feed word is sent through the pass-through, and ``ID`` is read once.

The testbench checks:

- ``feed_in_ready``, ``feed_out_valid``, ``sym_out_valid`` and
  ``llr_in_ready`` at every falling edge of ``core_clk``, and ``reg_ack`` at
  every falling edge of ``cfg_clk``, from the first edge in reset on;
- ``scan_out`` at every falling edge of its clock after the release;
- ``feed_out_data``, ``sym_out_data`` and ``reg_rdata`` whenever their valid
  or ``reg_ack`` is high;
- that the feed word comes out unchanged and that ``ID`` reads 0x5CA5.

Any unknown or floating value fails the run, and so does a run longer than
50 us. The fault run removes, with sed, the reset of ``feed_out_valid`` from
a copy of ``rtl/cas_feed_port.sv``.


TopMetal2
---------

``scripts/check_topmetal2.py`` reads DEF and GDS files. In a DEF it looks at
pins, nets, special nets, fill and vias, and flags any use of the TopMetal2
layer or of a via, from the DEF or the tech LEF, that has a TopMetal2 shape.
In a GDS it counts every shape on layer 134, the TopMetal2 layer of the kit's
map for all purposes, below each top cell. The check reads the last DEF of the
layout (``final.def``, else ``route.def``, else ``place.def``), the final GDS
once it exists, and the GDS of the three memories. The fault run moves the
first special wire of the DEF to TopMetal2 and adds a 2 um box on 134/0 to a
copy of the final GDS.


Results
-------

We ran ``own-checks`` at commit addf03b on the database then in
``build/flow`` (placed netlist, and the final DEF, GDS and netlist of the GDS
stage). The final netlist gave the same results as the placed one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - chain walk
     - pass
     - lengths 688, 688, 688, 688, 688, 688, 687 (core_clk) and 75
       (cfg_clk), none inverting, 4,890 scan flops all on chains
   * - shift simulation
     - pass
     - 256 bits compared per chain, no errors
   * - reset, RTL
     - pass
     - 454 core edges checked, one feed word out, ``ID`` read
   * - reset, placed and final netlist
     - fail
     - ``scan_out`` 0, 3 and 5 unknown to the end, 7 unknown until the
       first register access (623 unknown samples). Every valid, ready and
       acknowledge output and every data output is known.
   * - TopMetal2
     - pass
     - nothing in ``final.def``, ``final.gds`` or the memories' GDS
   * - the three fault runs
     - fail, as they must
     - chain 3: 89 errors, walk broken at the cut; 932 unknown
       ``feed_out_valid`` samples; one TopMetal2 shape in each copy

The reset failure came from the chain ends. Chains 0, 3, 5 and 7 ended on
registers without a reset (``u_interpolator.b_d1[0]``, ``u_covs.rdata[38]``,
``u_detector.expect_q[6]`` and ``u_reg_port.hold_wdata[5]``), which drive
``scan_out`` directly in functional mode. The stitch now ends every chain on a
register that its own domain's reset clears, and the reset check passes on the
placed and the final netlist (runs/7_chain_ends_and_skew.rst).


What the checks do not cover
----------------------------

- The scan check shifts only. It does not test a capture cycle, and it runs at
  zero delay, so shift hold and setup are left to static timing.
- The reset check starts from X, not from random values, and applies both
  resets together. Each reset alone, resets in mid-traffic and random start
  states are not covered here.
- With idle inputs ``sym_out_valid`` never rises, so the check on
  ``sym_out_data`` is not exercised.
- The DEF search does not see inside the memories, which the GDS search
  covers. Blockages and tracks on TopMetal2 are not shapes and are ignored.


Clock tree
----------

The specification holds both clock trees to 2.7 ns of insertion delay and
0.6 ns of skew at every corner, over every flip-flop and memory clock pin. The
sign-off command times the port registers only and reads clock-pin slew only
at typical, so ``scripts/check_clock_tree.tcl`` measures the whole routed tree.
The targets are in ``mk/clock.mk`` and write under ``build/clock/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - runs
   * - ``clock-check``
     - the check at slow, typical and fast, in func and shift, on a copy of
       ``CLOCK_SOURCE_DEF`` (default ``build/flow/final.def``)
   * - ``clock-check-fault``
     - the check at slow in func on a DEF copy in which one leaf buffer of
       core_clk has lost its output

Each corner and mode is one openroad session on three threads:

- The flow's LEFs and the final DEF are read with the platform's Liberty for
  the corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C, with
  the memories' fast view at -55 C). The 512x16 memory, which the platform
  lacks, takes the kit's view.
- Parasitics are extracted from the DEF with the platform's IHP rules, written
  as SPEF and read back. The same extraction serves every corner.
- The mode's SDC is read with the tree marked as built, so both clocks are
  propagated. Its OCV derates are then removed, since the targets are the
  tree's own delay and sign-off applies the derates to slack.
- Each clock is walked from its port through buffers and clock gates to the
  register clock pins of the timer, which are every flop and the ``A_CLK`` pin
  of each memory. A latency is the arrival at such a pin of the rising edge at
  the port. Skew is the latest late arrival less the earliest early arrival.

The check fails on an insertion delay or skew over its limit on either clock,
on a register or memory clock pin that the walk does not reach, on a tree
driver without parasitics, on a sink without an arrival, and on a missing or
empty input, SPEF or annotation report. A session that ends without its PASS
or FAIL line counts as failed.

The slew is read at every pin of the tree, from the first buffer to the
sinks. Neither SDC sets a clock-path transition (``set_max_transition
-clock_path``). The clock pins of flops, memories and clock gates are
therefore held to sign-off's 150 ps at typical, and the rest of the tree is
reported. Once an SDC sets such a limit, the check applies it to every pin of
the tree at every corner.

The fault run removes, with awk, the driver of the first leaf net of core_clk
that clocks flops (``clknet_leaf_100_core_clk``, six flops). The check must
fail there on unreached clock pins.

Results
~~~~~~~

We ran both targets at commit 534954b on the final DEF then in
``build/flow``. Func and shift gave the same figures at every corner, since
their case analysis changes no clock path. Arrivals are in ns (earliest,
latest and mean), slews in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 8 20 10 10 8

   * - corner
     - modes
     - core_clk, 4,820 sinks
     - skew
     - cfg_clk, 75 sinks
     - tree slew
     - clock pins
     - result
   * - slow
     - func, shift
     - 1.389, 2.061, 1.678
     - 0.673
     - 0.502, 0.523, 0.512 (0.021)
     - 320
     - 137
     - fail
   * - typical
     - func, shift
     - 0.919, 1.396, 1.107
     - 0.477
     - 0.322, 0.335, 0.328 (0.012)
     - 275
     - 120
     - pass
   * - fast
     - func, shift
     - 0.639, 1.010, 0.774
     - 0.371
     - 0.218, 0.225, 0.221 (0.007)
     - 248
     - 112
     - pass

Insertion delay is well inside 2.7 ns everywhere. The skew of core_clk misses
at slow by 73 ps:

- The memory clock pins come first, at 1.389 ns (``u_llrs``) to 1.517 ns
  (``u_means``). The earliest flop follows at 1.564 ns, and the flops alone
  spread over 0.497 ns.
- Only three sinks arrive later than 0.6 ns after the first memory,
  ``u_llr_store.store_addr[1]``, ``[4]`` and ``[5]``, at 2.061 ns. They sit
  behind ``u_llr_store.u_store_gate``, whose own subtree adds 0.744 ns after
  the gate in three buffers, with 281 ps of slew at the input of the last one.
- Sign-off times the port registers against their mean arrival and leaves
  the memories out of its clock figures, so it does not see this miss.

The worst slew in the tree is at ``clkbuf_7_1__f_core_clk/A`` at every
corner. Its net is driven by one ``sg13g2_buf_8`` and carries 0.24 pF of wire
to two buffers about 370 um apart. At slow 46 tree pins are above 150 ps, at
typical and fast 8. No clock pin is above 150 ps at any corner, and the worst
is the clock pin of ``u_means.u_capture_gate``.

The fault run failed as it must, with six unreached flop clock pins and the
detached buffer's output without parasitics.

Open points
~~~~~~~~~~~

- The skew at slow failed until the clock tree stage built the tree without
  the memories and hung each memory on a leaf feed by its own buffer. The
  final DEF of runs/7_chain_ends_and_skew.rst gives 0.362, 0.308 and
  0.265 ns of skew and 11, 7 and 6 tree pins over 150 ps at slow, typical
  and fast.
- One extraction at nominal RC serves all three corners. Sign-off extracts
  with the largest RC at slow and the smallest at fast, so our slow figures
  may read a little early.
- With the kit's Liberty in place of the platform's, slow gave 0.703 ns of
  skew and 2.076 ns of insertion delay, so the verdict does not depend on the
  views.
- ``clock-check`` runs in ``make signoff``, beside ``own-checks`` and
  ``check-floorplan``.
