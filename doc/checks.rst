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
stage). The final netlist gave the same results as the placed one. On the
release 1.2 layout the chains hold 4,948 flops, the 58 spare flops among
them (696 on each of chains 0 to 5, 693 on chain 6 and 79 on chain 7), and
the shift passes on every chain (runs/23_spares.rst).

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
       core_clk has lost its output, then ``clock-check-fault-slew``
   * - ``clock-check-fault-slew``
     - the check at slow in func with a copy of the functional SDC whose
       clock-path limit is lowered to 0.10 ns

Each corner and mode is one openroad session on three threads:

- The flow's LEFs and the final DEF are read with the platform's Liberty for
  the corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C, with
  the memories' fast view at -55 C). The 512x16 memory, which the platform
  lacks, takes the kit's view.
- Parasitics are extracted from the DEF with the platform's IHP rules, every
  capacitance is scaled by the corner's factor (1.12 at slow, 1.00 at
  typical, 0.88 at fast, as for the timing views), and the result is written
  as SPEF and read back.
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
sinks: buffers, the channel taps, clock gates, and the clock pins of flops
and memories. Both SDCs set a clock-path transition of 0.15 ns
(``set_max_transition -clock_path``), and the check applies it to every pin
of the tree at every corner and mode; it fails on any pin over it. Each
session writes every tree pin's slew, slowest first, to
``build/clock/check/CORNER_MODE_slews.txt``. Without such a limit in the SDC
the check would hold only the clock pins, to sign-off's 150 ps at typical.

The fault run removes, with awk, the driver of the first leaf net of core_clk
that clocks flops (``clknet_leaf_100_core_clk``, eight clock pins in
release 1.4). The check must
fail there on unreached clock pins.

Results
~~~~~~~

The figures below are from ``make clock-check`` on the release 1.4 layout
(commit ``9db7b5e``, runs/26_relayout.rst), with the fill. Func and shift
gave the same figures at every corner, since their case analysis changes no
clock path. Arrivals are in ns (earliest, latest and mean), slews in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 8 20 10 10 8

   * - corner
     - modes
     - core_clk, 4,875 sinks
     - skew
     - cfg_clk, 81 sinks
     - tree slew
     - clock pins
     - result
   * - slow
     - func, shift
     - 1.499, 1.899, 1.648
     - 0.400
     - 0.661, 0.684, 0.673 (0.023)
     - 145
     - 117
     - pass
   * - typical
     - func, shift
     - 0.952, 1.222, 1.051
     - 0.270
     - 0.415, 0.433, 0.423 (0.018)
     - 97
     - 77
     - pass
   * - fast
     - func, shift
     - 0.648, 0.840, 0.718
     - 0.192
     - 0.276, 0.296, 0.284 (0.020)
     - 72
     - 62
     - pass

Insertion delay is well inside 2.7 ns and skew inside 0.6 ns everywhere, and
no tree pin is over 150 ps at any corner. The slowest is the input of the
root buffer behind ``u_interpolator.u_store_gate`` at slow
(``clkbuf_0__00399_/A``, 145 ps).

The layout of run 7 passed the check as it then was, with 11 tree pins over
150 ps at slow; measured as now, with the scaled capacitance and the limit
in the SDC, it has 13 and fails (runs/11_clock_tree.rst). The layout of
run 6 missed the skew at slow by 73 ps (0.673 ns). Its memory clock pins came
first, at 1.389 ns, and three registers behind ``u_llr_store.u_store_gate``
last, at 2.061 ns. Sign-off times the port registers against their mean
arrival and leaves the memories out of its clock figures, so it did not see
this miss.

The fault runs failed as they must. On the release 1.4 layout the limit
lowered to 0.10 ns failed at 0.145 ns on ``clkbuf_0__00399_/A``, and the
detached leaf left eight register clock pins unreached and its driver
without parasitics.

Open points
~~~~~~~~~~~

- The corners scale the nominal extraction's capacitance, not its
  resistance, since the PDK has no reference rules for the other corners.
- On the layout of run 6, the kit's Liberty in place of the platform's gave
  0.703 ns of skew and 2.076 ns of insertion delay at slow, against 0.673 and
  2.061 ns, so the verdict there did not depend on the views. This was not
  repeated on the current layout.
- ``clock-check`` runs in ``make signoff``, beside ``own-checks`` and
  ``check-floorplan``.


Hand-off checks
---------------

Three more checks look at what the chip receives. Each runs in
``make signoff`` beside the checks above, with its broken-input run, except
the density report, which only measures.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - runs
   * - ``lef-check``
     - the delivered LEF against the routed database: every signal pin
       carries its antenna figures, with gate and diffusion areas equal to
       the sums over its net; each ``feed_out_*`` pin mirrors its
       ``feed_in_*`` pin in layer, offset, width and depth; nothing on
       TopMetal2
   * - ``lef-check-fault``
     - three broken copies (one pin without antenna figures, one feed pin
       moved by a track, an obstruction on TopMetal2), each of which must
       fail on its own fault alone
   * - ``netlist-bench``
     - every run of the top-level testbench on the final netlist, with the
       kit's cell and memory models at zero delay, each within 900 s
   * - ``netlist-bench-fault``
     - the stalls run on a copy whose core reset synchronizer never
       releases; it must fail
   * - ``density``, ``density-fault``
     - the density of each layer over the outline and in the kit's windows,
       from the final GDS; the script must fail on a missing top cell, a
       missing layer map and an empty GDS

On the release 1.4 layout ``lef-check`` passes on 182 signal pins and 38
feed pairs, and each broken copy fails on its own fault; ``netlist-bench``
passes all 17 runs in 29 s, and its fault run fails from the core never
leaving reset. The integration notes give the figures.


Equivalence of the final netlist
--------------------------------

The sign-off command's rtl check compares the final netlist with the RTL
register by register and leaves the points it cannot prove (about 246 of
15,959 on this design: multiplier and reciprocal products, the detector's
errors, the rotator and some interpolator terms) to 64 random runs of 20,000
cycles. Beside it, ``make equivalence-final`` proves the final netlist equal
to the RTL with the team's equivalence checker (tools/README.rst), and runs in
``make signoff``:

- from both resets, with ``scan_en`` at 0 and ``scan_out`` removed from both
  sides (the RTL has no scan);
- registers free rather than paired by name, and the RTL in whatever power-up
  state serves, so a register without reset may differ at power-up as long as
  no output and no memory pin ever does;
- the five memories as boxes compared at their pins;
- the filler, decap and antenna cells of the layout dropped (73,619 on the
  release 1.0 layout), and nothing else.

A verdict other than ``EQUIVALENT`` fails it. ``equivalence-final-fault``
turns one AND gate of the register port (``_33191_``) into an OR in a copy
of the netlist and passes only if the proof ends in ``NOT-EQUIVALENT``.

The two checks answer different questions. The rtl check also compares the
registers that reach no output, such as the multiplier lanes' operand
registers, and a difference there is reported; the proof compares what the
ports and memories see. runs/15_rtl_check.rst gives the one case where they
disagreed, and why: in the first kernel pass of every forward pass the
operand B registers take register-file and error values that nothing has
written since power-up. ``make operand-trace`` shows it in four states.


Timing with the fill
--------------------

Sign-off extracts its parasitics afresh from the routed DEF, and the
extraction reads wires and special wires, not fill; the fill is drawn into
the GDS alone (doc/floorplan.rst, Fill). ``make fill-timing`` therefore
shows what the fill changes, by an extraction that does see it: the fill
stage writes a copy of the routed database (``filled.odb``, ``filled.def``)
that carries every metal fill rectangle as the special wiring of one net
that nothing connects to, and the extraction counts its coupling as
capacitance to ground. That is more than the floating fill of the layout
adds, never less.

The check times the routed layout at the slow, typical and fast corners in
the functional and shift modes twice, once from the DEF without fill, as
sign-off extracts it, and once from the filled copy, with the same rules, the
same 1.12 and 0.88 capacitance factors as the views and the clock check, the
modes' constraints and their derates and uncertainty. It prints the worst
setup and hold slack of each case and the change, and fails when a slack
with the fill is negative or a case gave no figures. ``fill-timing-fault``
times the filled copy at the slow corner with three times the capacitance,
and passes only if the table then fails. Both run in ``make signoff``.

The hand-off views (``make views``) and the clock check (``make
clock-check``) read the fill the same way: the views' extraction adds the
fill as grounded wiring before it writes the SPEF from which every timing
model is made, and the clock check reads the filled DEF.

``make fill-power`` measures the power that the fill's capacitance adds, the
same way: the typical corner in the functional mode, with the activity of
the sign-off command's workload simulation (its output folder, so it runs
after ``make signoff``), on one extraction of the DEF without fill and one
of the filled copy. It fails where a figure or a pin's activity is missing;
the nets that a memory output drives (536 pins of memory read data) get no
activity in the timer and are counted apart, their switching left out of
both figures. ``fill-power-fault`` gives it an activity file that sets
nothing, and passes only if the measurement then fails. It is a
measurement with no bar, and not part of ``make signoff``.

Fill isolation
--------------

The sign-off command's LVS judges the filled GDS (runs/20_lvs_memory.rst).
``make fill-isolation`` (``scripts/fill_isolation.py``) adds a direct check
that the fill adds no connection and no device: on the filled GDS, no
filler shape of Metal1 to Metal5 or TopMetal1 touches a drawn or pin shape of
its layer, at any level of the layout (the memories' layouts are searched
where fill comes near them), or a cut of the via layers below and above it,
and no Activ filler meets drawn Activ, GatPoly or Cont. A layer without fill,
or without drawing in the top cell, fails it. ``fill-isolation-fault`` lays
one Metal2 filler shape on a drawn Metal2 wire of a copy, and passes only if
the check then fails. Both run in ``make signoff``. In release 1.1 they
stood in, with the sign-off LVS of the layout without fill, for the LVS of
the filled layout, which the sign-off command could not then hold.

Memories in the GDS
-------------------

``make memory-gds-check`` (``scripts/memory_shapes.py --layout``) holds each
memory's cell in the macro's GDS to the memory's own GDS from the kit: on
every layer the memory draws, the shapes that the recursive shape iterator
visits from the memory's cell, every placement counted, must equal the
count in the memory's own file, and a count stops as soon as it runs past.
It guards the GDS stream, which until release 1.1 added each memory's
inner cells to those of the same name from the other memories and so
placed the arrays 97 to 200 times over (runs/20_lvs_memory.rst).
``memory-gds-check-fault`` reads the three memories into one layout as
that stream did and passes only if the check then fails (30 layer counts
differ). Both run in ``make signoff``. ``make memory-shapes`` prints the
memories' own counts, layer by layer, by the same method, checked against a
flattened copy.

Checks of a metal-only change
-----------------------------

Release 1.3 was a metal-only change on release 1.2's base layers. Its own
checks (the mask XOR, the change's operand trace and its fault run, the
final netlist proof against the patched RTL, the release proof and its
co-simulation, release 1.2's checks on the change's layout) are in
``mk/change*.mk``, ``mk/masks.mk`` and ``mk/cosim.mk`` and run at commit
``e4ae5a3``. Release 1.4 builds the operand B load from ``rtl/`` in a new
layout, so ``make`` no longer includes them. The operand trace now runs on
``rtl/`` (``make operand-trace``), and ``make operand-trace-mutant`` plants
the sign-off command's surviving mutant of the load logic (mutant 106, the
backward runner's ``cycle[0]`` stuck at 1 in its operand load) in a copy,
which the rule must catch.


Testbench runs and mutants
--------------------------

The top-level testbench (``tb/suleja_cas_tb.sv``) runs once for each entry of
the bench in ``design.json``, and the sign-off command's bench, coverage and
mutant checks repeat the same twelve runs. Four entries take a second or
third run after a reset of both domains (``+then``), since the command
allows twelve entries. A run checks the order and flags of every symbol, its
value against the model's vectors in ``tests/cases`` or against the first
run of the same burst where the run has one, and every register value, count
and handshake against the interface notes. ``tests/run_bench.sh`` runs each
of the 17 runs alone. The figures below are from the whole sign-off run at
commit ``b2e90af``. CPU time is the simulator's own, 13.2 s for all twelve
entries.

.. list-table::
   :header-rows: 1
   :widths: 17 59 12 12

   * - run
     - covers
     - core edges
     - CPU (s)
   * - workload
     - case workload, two 512-symbol bursts at full rate, and the iteration
       figure
     - 83,591
     - 1.65
   * - stalls
     - cases stalls and small, with every stream stalling at random
     - 20,306
     - 0.53
   * - carriers
     - case carriers, carriers 7 and 0, bursts of one word and of 520 words, a
       burst that finds no free buffer
     - 30,595
     - 0.86
   * - resets
     - each reset alone, both together and overlapping, in mid-traffic. A core
       reset in each of five edges around an LLR time-out and in each of
       twelve edges of a forward pass, each followed at once by reads of the
       status, counters and ``OWED``
     - 32,504
     - 0.79
   * - reset_cut
     - register reads and writes cut by each reset in each cfg_clk and
       core_clk edge of the access
     - 52,343
     - 1.31
   * - registers, then status_events
     - reset values, read-back, read-only and unlisted addresses, the
       iteration copy, sticky bits, counters and ``OWED``; then ``STATUS`` and
       ``BURST_COUNT`` read at each edge around a load that completes while
       nothing iterates, a burst's end with one burst loaded and a count
       error, each read one of the values before or after the event
     - 65,932
     - 1.70
   * - phase_wrap
     - cases dr1 and dr1_negative (phase near +0.49 and -0.49 turn)
     - 43,243
     - 0.98
   * - wide_prior
     - cases dr2 (the wide phase prior of the design review) and
       noiseless_phase (RP and QP0 at zero)
     - 28,101
     - 0.60
   * - soft_reset
     - soft resets in an output pass, a load, a forward pass and a wait that
       never ends
     - 22,808
     - 0.52
   * - decoder, then burst_end_buffer
     - LLR replies one pair short or long, cut short, late, missing or stale,
       and a reply that ends before its output pass; then a first word of the
       next burst from 3 edges before to 8 after a burst's end by its last
       symbol, a count error and a time-out, dropped before the end and taken
       from the edge after
     - 84,320
     - 1.84
   * - capture, then carrier_last_word
     - ``CAPTURE`` and ``CARRIER`` written during and between bursts; then
       ``CARRIER`` written with its own value so that the core takes it from 5
       edges before to 4 after a load's last word, with two bursts after it
     - 54,314
     - 1.32
   * - owed, then llr_timeout_write and soft_reset_end
     - replies owed after time-outs and soft resets, ``OWED`` at 15; then
       ``LLR_TIMEOUT`` written during a wait in four cases (the deadline
       stays), and a soft reset taken from 3 edges before to 7 after a time-
       out and around a count error
     - 47,218
     - 1.11

Coverage in the same run is 98.1% of lines and 93.9% of branches. The twelve
entries also pass on the synthesized and the final netlist, from three
random starts and from all ones (gatesim, 24 of 24).

Mutants
~~~~~~~

In the same run the mutant check caught 29 of the 30 mutants drawn over all
modules and 16 of the 20 drawn in control logic, where it also proved three
more equivalent and replaced them. The bars are 85% and 70%. Five mutants
survive. None is seen at a port, and one of them is caught by a check of our
own.

.. list-table::
   :header-rows: 1
   :widths: 8 44 22 26

   * - number
     - mutant
     - verdict
     - reached in
   * - 20
     - ``cut || ends`` stuck at 0 in ``u_llr_store.count_full``
     - survives, equivalent at the ports
     - every run with an LLR wait
   * - 97
     - ``u_rotator.rotated_valid`` loses its reset
     - survives, equivalent at the ports
     - resets, forward sweep
   * - 104
     - ``!burst_loaded`` stuck at 1 in ``u_burst_buffer.start_loading``
     - survives, equivalent at the ports
     - status_events, burst_end_buffer, carriers
   * - 106
     - ``cycle[0]`` stuck at 1 in the backward runner's ``operand_load``
     - survives the bench, caught by ``make operand-trace-mutant``
     - every run
   * - 108
     - ``slope_pair`` stuck at 1 in ``u_interpolator.pair_valid``
     - survives, equivalent at the ports
     - every run

Two cases of the bench were written for mutants of an earlier draw (commit
``dcd8fe4``). One is a lane 1 float adder that normalizes a sum whose top
bit is bit 16 with a shift count one short. It changes the result only when
the sum on lane 1 is one or two steps of the larger operand's mantissa, and
then returns a negative value of about twice the size. We searched the model
for such sums on the operations that the schedule places on lane 1 and
found none in 6,000 random settings inside the supported variance ranges.
With RP and QP0 at zero the predicted phase covariance after the first
symbol has a = b = PP11 and c = PP11 + q1. At the second symbol ``cf`` = c -
b\ :sup:`2`/a and ``b_next`` = c + b(r - b)/a with r = 0 then cancel to one
or two mantissa steps, both on lane 1. PP11 = 0x6C09 makes the result exactly
one positive step in every iteration. The case noiseless_phase (two bursts
of 40 and 24 symbols) is written by ``model/gen_cases.py`` with these
registers, and under that mutant all 256 of its symbols differ from the
model.

The other is an LLR reply that ends before the output pass of its
iteration, which the interface notes allow, while the next iteration still
waits for the pass. The decoder run sends the whole reply of iteration 1,
taken from the burst's first run, from the edge after symbol 0, so it ends
after 40 edges of an 80-edge pass. A sequencer that starts the next
iteration on the reply alone restarts the forward pass beneath the output
pass, and symbol 30 of iteration 1 is already wrong.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Equivalent here means that no port sequence which the interface notes allow
tells the mutant from the RTL. The core domain's reset ``rst_n`` is the
output of the core reset synchronizer. With ``test_mode`` low it falls when
``core_rst_n`` falls (at time ta) and rises only at the second core_clk edge
after ``core_rst_n`` rises. Let e1 be the first rising edge after ta.
Whatever the length of the reset, ``rst_n`` is low at e1 and stays low until
after e1.

- Mutant 20. ``count_full`` is read only through ``wait_count_error``, at a
  pair that ``keep`` takes, so only while ``wait_active`` is high. A cut has
  ``keep`` low and holds ``count_full`` in both designs. At the edge a wait
  ends by its last pair the mutant loads a new count instead of holding, and
  the same edge clears ``wait_active``. Only ``wait_open`` sets
  ``wait_active`` again, and it loads ``count_full`` from ``wait_length`` in
  both designs at that edge, so the changed value is never read.
- Mutant 97. ``rotated_valid`` loads ``pair_valid``, which is 0 from ta
  because ``c_valid`` and ``d_valid`` are cleared, so it loads 0 at e1.
  At e1 itself the mutant can still open the gates of registers without
  reset: the detector's ``slope_i``, ``slope_q``, ``error_timing`` and
  ``error_phase``, and entry 0 of the output queue. Each is written again
  before it is read. The slope is read only with the value pair that follows
  its own slope pair by one edge. The errors are read by the engine only in
  the forward step of a symbol, after that symbol's value pair has loaded
  them. Entry 0 is read only once the write pointer, cleared by the reset,
  has passed it, which takes a new write of that entry.
- Mutant 104. A buffer becomes LOADED only at ``load_done`` while the other
  buffer iterates and is not released, and leaves it at the edge where that
  burst is released. In that state no buffer is free, and the feed port
  raises ``load_start`` only one edge after a first word that found a free
  buffer, so at most one buffer is LOADING and none is while
  ``burst_loaded`` is high. The term ``state[load_index] == LOADING`` is
  then 0, and ``start_loading`` never changes.
- Mutant 106. The backward runner loads a lane's ``b`` in the first cycle of
  each operation as well as in its own cycle. No operation reads ``b`` in a
  cycle it did not load, so no output changes, but ``b`` then changes
  outside an operation of a symbol. ``make operand-trace-mutant`` plants it
  in a copy of the RTL, and the operand trace fails it in the first
  backward pass.
- Mutant 108. ``pair_valid`` is high in every cycle. Where neither pair is
  present, ``pair_slope`` is 1, so the rotator passes a slope pair that no
  one asked for. The output pass takes only pairs with ``rotated_slope`` low,
  and so does the detector's error path. The only reader of the extra pairs is
  the detector's slope register, which is read only in the cycle a forward
  value pair arrives. Stage D copies ``c_valid`` and ``c_second``, so the
  value pair reaches the rotator output exactly one edge after its slope pair.
  The slope register then holds the true slope in both designs, and an extra
  load can only fall in a cycle without a pair, before the next true slope
  pair overwrites it. A soft reset clears ``c_valid``, ``d_valid`` and
  ``rotated_valid`` in the same edge, so it cannot separate the two pairs.

The lost reset of mutant 97 can be seen only by a reset during which
``rst_n`` meets no core_clk edge. That needs ``test_mode`` high and a pulse
shorter than one core_clk cycle, or a stopped clock, while the interface
notes require 100 ns with both clocks running.

For the evidence in simulation we applied the mutants by hand to copies of
the RTL. For mutants 20 and 104 we recorded every output port at every
falling edge of both clocks in the twelve entries at commit ``b2e90af``,
811,032 samples, and they match the RTL sample for sample. In the scratch
copy the term of mutant 20 took effect in 670 cycles (638 wait ends, 32
cuts), and its ``count_full`` differed in 361,757 cycles, none with
``wait_active`` high. ``burst_loaded`` was high in 117,288 cycles, 136 of
them at a start, and never with ``load_done``. Mutants 97 and 108 were
recorded the same way on the RTL of commit ``dcd8fe4``, 664,964 samples that
match sample for sample; the rotator and the interpolator have not changed
since.
