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
that clocks flops (``clknet_leaf_100_core_clk``, six flops). The check must
fail there on unreached clock pins.

Results
~~~~~~~

The figures below are from ``make clock-check`` on the layout of run 11
(runs/11_clock_tree.rst). The release 1.2 layout, with 54 more core_clk and
4 more cfg_clk sinks for the spare flops, gives 1.666 ns of insertion,
0.257 ns of skew and 0.146 ns at the slowest tree pin at the slow corner
with fill (runs/23_spares.rst). Func and shift gave the same figures at every
corner, since their case analysis changes no clock path. Arrivals are in ns
(earliest, latest and mean), slews in ps.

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
     - 1.476, 1.735, 1.629
     - 0.259
     - 0.711, 0.753, 0.727 (0.042)
     - 143
     - 112
     - pass
   * - typical
     - func, shift
     - 0.938, 1.105, 1.037
     - 0.167
     - 0.441, 0.466, 0.451 (0.024)
     - 109
     - 74
     - pass
   * - fast
     - func, shift
     - 0.634, 0.757, 0.702
     - 0.123
     - 0.289, 0.303, 0.296 (0.014)
     - 88
     - 59
     - pass

Insertion delay is well inside 2.7 ns and skew inside 0.6 ns everywhere, and
no tree pin is over 150 ps at any corner. The slowest is the input of the
first buffer behind ``u_interpolator.u_input_gate`` at slow (143 ps).

The layout of run 7 passed the check as it then was, with 11 tree pins over
150 ps at slow; measured as now, with the scaled capacitance and the limit
in the SDC, it has 13 and fails (runs/11_clock_tree.rst). The layout of
run 6 missed the skew at slow by 73 ps (0.673 ns). Its memory clock pins came
first, at 1.389 ns, and three registers behind ``u_llr_store.u_store_gate``
last, at 2.061 ns. Sign-off times the port registers against their mean
arrival and leaves the memories out of its clock figures, so it did not see
this miss.

The fault runs failed as they must: the detached leaf left six flop clock
pins unreached and its output without parasitics, and the limit lowered to
0.10 ns failed at 0.143 ns on ``clkbuf_0__00393_/A``.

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

On the run 11 layout ``lef-check`` passes on 182 signal pins and 38 feed
pairs, and each broken copy fails on its own fault; ``netlist-bench`` passes
all 12 runs in 30 s, and its fault run fails from the core never leaving
reset. The integration notes give the figures.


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

Release 1.3 (doc/plan.rst, Operand B holds between operations) is built
beside release 1.2, and ``make signoff`` runs release 1.2's own checks on
its layout (scan, reset, TopMetal2, routed floorplan, clock, views, LEF,
netlist bench, fill timing and isolation, memories in the GDS) beside these,
each with a broken input that must fail it:

- ``make mask-xor`` compares the change's filled GDS with release 1.2's,
  layer by layer, each merged, by XOR. Any difference on a base layer
  (wells, implants, Activ, GatPoly, Cont, their fill) fails it; it prints
  the layers that differ with their area, and the masks that change.
  ``mask-xor-fault`` moves one Activ shape of a copy, which must fail it.
- ``make change-operand-trace`` holds each lane's ``b`` to the change's
  rule in every core cycle of a bench run in four states (mk/trace.mk);
  ``change-operand-trace-fault`` runs it on release 1.2's RTL, which must
  fail in the first kernel pass.
- ``make change-equivalence-final`` proves the change's final netlist equal
  to the patched RTL, as ``make equivalence-final`` does for release 1.2;
  its fault copy turns a register-port gate into an OR.
- ``make change-release-proof`` states the change's claim, its final
  netlist against release 1.2's from reset with registers free, at every
  output and memory pin; its fault copy is a change whose lane 0 never
  loads ``b``. The checker ends without an answer on the claim, which is
  listed in signoff/pending. ``make change-release-cosim`` stands in: both
  netlists run the bench's 12 runs side by side and every output and
  memory input pin is compared at each clock edge after reset in four
  states; ``change-release-cosim-fault`` must find the lane 0 copy
  different at a memory address pin. That is simulation on the bench's
  stimulus, not a proof.
- ``make change-floorplan-routed`` holds the change's layout to release
  1.2's floorplan and spare plan with the used spares listed: a used spare
  takes at least one signal and drives a load, and keeps an input on a tie
  only as a low constant of a multiplexer (A0 for an AND, S and A1 for a
  buffer) or an OR2 (B for a buffer); every other spare stays on its ties
  with its output open. Its fault run has three broken copies: a floating
  spare input, a used spare left out of the list, and an unused spare
  added to it.


Testbench runs and mutants
--------------------------

The top-level testbench (``tb/suleja_cas_tb.sv``) runs once for each entry of
the bench in ``design.json``, and the sign-off command's bench, coverage and
mutant checks repeat the same twelve runs. A run checks the order and flags
of every symbol, its value against the model's vectors in ``tests/cases`` or
against the first run of the same burst where the run has one, and every
register value, count and handshake against the interface notes. The figures below are from ``signoff run signoff/suleja_cas.toml
--only bench,coverage,mutants`` at commit dcd8fe4. CPU time is the
simulator's own, 7.2 s for all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 13 63 12 12

   * - run
     - covers
     - core edges
     - CPU (s)
   * - workload
     - case workload, two 512-symbol bursts at full rate, and the iteration
       figure
     - 83,603
     - 0.94
   * - stalls
     - cases stalls and small, with every stream stalling at random
     - 20,394
     - 0.33
   * - carriers
     - case carriers, carriers 7 and 0, bursts of one word and of 520 words,
       a burst that finds no free buffer
     - 30,754
     - 0.34
   * - resets
     - each reset alone, both together and overlapping, in mid-traffic. A
       core reset in each of five edges around an LLR time-out and in each of
       twelve edges of a forward pass, each followed at once by reads of the
       status, counters and ``OWED``
     - 32,470
     - 0.36
   * - reset_cut
     - register reads and writes cut by each reset in each cfg_clk and
       core_clk edge of the access
     - 52,344
     - 0.68
   * - registers
     - reset values, read-back, read-only and unlisted addresses, the
       iteration copy, sticky bits, counters and ``OWED``
     - 44,164
     - 0.74
   * - phase_wrap
     - cases dr1 and dr1_negative (phase near +0.49 and -0.49 turn)
     - 43,253
     - 0.71
   * - wide_prior
     - cases dr2 (the wide phase prior of the design review) and
       noiseless_phase (RP and QP0 at zero)
     - 28,116
     - 0.58
   * - soft_reset
     - soft resets in an output pass, a load, a forward pass and a wait that
       never ends
     - 22,851
     - 0.45
   * - decoder
     - LLR replies one pair short or long, cut short, late, missing or stale,
       and a reply that ends before its output pass
     - 38,501
     - 0.86
   * - capture
     - ``CAPTURE`` and ``CARRIER`` written during and between bursts
     - 38,752
     - 0.87
   * - owed
     - replies owed after time-outs and soft resets, ``OWED`` at 15
     - 28,275
     - 0.35

Coverage in the same run is 97.3% of lines and 92.3% of branches. The twelve
runs also pass on the synthesized and the final netlist, from three random
starts and from all ones (``--only gatesim`` at the same commit, 24 of 24).

Mutants
~~~~~~~

The mutant check caught 29 of the 30 mutants drawn over all modules and 18 of
the 20 drawn in control logic, against 28 and 17 before the case
noiseless_phase and the early reply were added. The bars are 85% and 70%.

.. list-table::
   :header-rows: 1
   :widths: 8 44 22 26

   * - number
     - mutant
     - verdict
     - test
   * - 29
     - lane 1 of the float adders normalizes a sum whose top bit is bit 16
       with a shift count one short
     - caught
     - wide_prior, case noiseless_phase
   * - 103
     - ``state == WAIT`` stuck at 1 in ``u_sequencer.iteration_start``
     - caught
     - decoder, reply ended before its output pass
   * - 23
     - ``u_llr_store.wait_timeout`` loses its reset
     - survives, equivalent at the ports
     - resets, time-out sweep
   * - 97
     - ``u_rotator.rotated_valid`` loses its reset
     - survives, equivalent at the ports
     - resets, forward sweep
   * - 108
     - ``slope_pair`` stuck at 1 in ``u_interpolator.pair_valid``
     - survives, equivalent at the ports
     - every run

Mutant 29 changes the result only when the sum on lane 1 is one or two steps
of the larger operand's mantissa. It then returns a negative value of about
twice the size. We searched the model for such sums on the operations that
the schedule places on lane 1 and found none in 6,000 random settings inside
the supported variance ranges. With RP and QP0 at zero the predicted phase
covariance after the first symbol has a = b = PP11 and c = PP11 + q1. At the
second symbol ``cf`` = c - b\ :sup:`2`/a and ``b_next`` = c + b(r - b)/a with
r = 0 then cancel to one or two mantissa steps, both on lane 1. PP11 = 0x6C09
makes the result exactly one positive step in every iteration. The case
noiseless_phase (two bursts of 40 and 24 symbols) is written by
``model/gen_cases.py`` with these registers, and under the mutant all 256 of
its symbols differ from the model.

The interface notes let an LLR reply end before the output pass of its
iteration, and the next iteration still waits for the pass. In that case the
sequencer's ``reply_seen`` stays set for the rest of the output pass and
through the next forward and backward passes, and mutant 103 raises
``iteration_start`` in all those cycles. The decoder run now sends the whole
reply of iteration 1, taken from the burst's first run, from the edge after
symbol 0, so it ends after 40 edges of an 80-edge pass. Under the mutant the
forward pass restarts beneath the output pass, and symbol 30 of iteration 1
is already wrong.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Equivalent here means that no port sequence which the interface notes allow
tells the mutant from the RTL. The core domain's reset ``rst_n`` is the
output of the core reset synchronizer. With ``test_mode`` low it falls when
``core_rst_n`` falls (at time ta) and rises only at the second core_clk edge
after ``core_rst_n`` rises. Let e1 be the first rising edge after ta.
Whatever the length of the reset, ``rst_n`` is low at e1 and stays low until
after e1.

- Mutant 23. ``wait_timeout`` loads ``wait_active && wait_cut &&
  !soft_reset`` at every edge, and ``wait_active`` is cleared at ta, so it
  loads 0 at e1. It can differ only from ta to e1, if ta falls in the cycle
  after a time-out. Its only reader is the ``LLR_TIMEOUT`` sticky bit, which
  ``rst_n`` holds at 0 until after e1. From e1 on both designs are in the
  same state.
- Mutant 97. ``rotated_valid`` loads ``pair_valid``, which is 0 from ta
  because ``c_valid`` and ``d_valid`` are cleared, so it too loads 0 at e1.
  At e1 itself the mutant can still open the gates of registers without
  reset: the detector's ``slope_i``, ``slope_q``, ``error_timing`` and
  ``error_phase``, and entry 0 of the output queue. Each is written again
  before it is read. The slope is read only with the value pair that follows
  its own slope pair by one edge. The errors are read by the engine only in
  the forward step of a symbol, after that symbol's value pair has loaded
  them. Entry 0 is read only once the write pointer, cleared by the reset,
  has passed it, which takes a new write of that entry.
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

The lost resets can be seen only by a reset during which ``rst_n`` meets no
core_clk edge. That needs ``test_mode`` high and a pulse shorter than one
core_clk cycle, or a stopped clock, while the interface notes require 100 ns
with both clocks running. We ran it once on a scratch copy of the bench. With
``test_mode`` high and a 2 ns pulse in the cycle after a time-out, mutant 23
reads ``STATUS`` as 0x0002 after the reset and the RTL reads 0x0000.

For the evidence in simulation we applied the five mutants by hand to copies
of the RTL. Mutants 29 and 103 fail wide_prior and decoder (256 and 81
errors) and the RTL passes. For mutants 23, 97 and 108 we recorded every
output port at every falling edge of both clocks in all twelve runs,
664,964 samples, and they match the RTL sample for sample. In the resets
run the time-out sweep asserts the reset while ``wait_timeout`` is high and
the forward sweep while ``rotated_valid`` is high, which we confirmed through
the hierarchy in the scratch copy only.
