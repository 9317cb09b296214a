Release notes
=============

Suleja-CAS has six releases, each a commit of main that was cloned into a
fresh folder with an empty build/ and taken through ``make signoff``, and a
seventh, release 1.3, that was built but not released. Only a SIGNOFF PASS
of the sign-off command is signed off, and the last one, with the release
bars, is release 1.0.1's. The closed and open items of all releases are
listed at the end.


Release 1.4
-----------

Release 1.4 is commit ``a02f59b``, a new layout on every mask. Its RTL holds each multiplier
lane's operand B register between operations, the change that release 1.3
made on spare cells, and it mends five faults found against the interface
notes (doc/interface.rst), so that a burst's end, an ``LLR_TIMEOUT`` write
and a ``CARRIER`` write meet the rules. The outline, the pins, the memory
places and the power grid's plan are release 1.2's, and the DEF's pins are
identical to release 1.2's. The layout is that of commit ``9db7b5e``
(runs/26_relayout.rst). Its whole sign-off run ends in **SIGNOFF OPEN** on
TopMetal2's chip-wide minimum alone (``tool:``), as release 1.2's did, and
every own check passes.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- **Operand B.** Each lane's ``b`` loads only for an operation of a symbol
  and holds otherwise (doc/plan.rst, Operand B holds between operations).
  ``make operand-trace`` holds it to that rule in every core cycle of a bench
  run in four states, and ``make operand-trace-mutant`` must fail on the
  sign-off command's surviving mutant of the load logic.
- **A burst's end at one edge.** The end of a burst by its last symbol, by a
  count error or by a time-out frees its buffer, sets ``BURST_DONE`` or the
  error bit, counts in ``BURST_COUNT``, closes the wait and starts a loaded
  burst at the first edge after the transfer, or at t + 16T + 2 by time-out.
  A first feed word one edge after the end finds its buffer free, a STATUS
  read shows each event's bits all before or all after it, a load that
  completes while nothing iterates starts at once, and a soft reset at the
  end edge either abandons the burst or lets it end and count.
- **LLR_TIMEOUT taken once.** The time-out of a wait uses ``LLR_TIMEOUT`` as
  it stands at the last symbol's transfer, so a later write does not move
  the deadline.
- **CARRIER and CAPTURE writes come first.** A feed word at the edge that a
  write takes effect is judged after it, and a last word of the carrier as
  written ends the skip that the write starts, so a burst is no longer lost
  with the one after it.
- **Own checks and pending rows.** Each own check keys at most one row of
  signoff/pending and a fault run keys none, so a row excuses only the
  check it names, and a fault run that passes always fails ``make
  signoff``.
- **Bench.** Five runs from the interface rules (``llr_timeout_write``,
  ``burst_end_buffer``, ``status_events``, ``soft_reset_end``,
  ``carrier_last_word``) fail on release 1.2's RTL and pass on 1.4's.
  Sign-off's twelve entries take them after a reset (``+then``).
- **Spares.** 786 cells in 65 clusters, 1.88% of the logic, without the
  sizing for the operand B change. Every register lies within 135.8 um of a
  cluster.
- **Clock tree.** Loads that a tree net reaches only round a memory get a
  buffer at the east end of their band. Insertion is 1.899 ns, skew
  0.400 ns and the slowest tree pin 0.145 ns (slow, with the fill), against
  1.666, 0.257 and 0.146 ns in release 1.2.
- **Timing and power.** Setup +0.970 ns and hold +0.064 ns at sign-off,
  against +0.974 and +0.073 ns; 30.99 mW against 30.75 mW.

Release runs
~~~~~~~~~~~~

Main was cloned twice into a fresh folder with an empty build/, at
``a02f59b``, and ``make signoff SIGNOFF_CORES=6`` ran in each, without the
release bars since one row is pending (runs/27_release.rst). Each run
rebuilt the netlist, layout and GDS byte for byte alike (DEF
``bcd2c838...``, GDS ``a526e7d5...``), took 35 and 38 minutes, and ended in
**SIGNOFF OPEN**: 29 groups passed, ``drc`` was open on TopMetal2's global
minimum alone (``tool:``), and every own check passed. The record check
found all 17 main figures equal to runs/signoff.csv. The kit's extra DRC
rules, outside sign-off, found no error in 292 rule checks on the same GDS.
The chip team takes release 1.4.

Release 1.3 (built, not released)
---------------------------------

Release 1.3 was release 1.2's base layers with new metal masks, Metal1 to
Metal5 and Via1 to Via4, on the layout of commit ``f159b68``. Release 1.4
carries its change in the RTL. Its scripts stay in the tree outside ``make``
and CI (``eco/``, ``mk/change*.mk``, ``mk/masks.mk``, ``mk/cosim.mk``,
``flow/change_*.tcl``, ``signoff/suleja_cas_eco.toml``) and run at commit
``e4ae5a3``. Each multiplier lane's operand B register loaded only for an
operation of a symbol and held otherwise, a change made as a chip team makes
one after tape-out: a patch to a copy of the frozen RTL, resynthesized with
the same script, and in the layout on 164 spare cells by their pins and new
wiring alone (runs/25_change.rst). No cell was added, removed, moved or
resized.

Its release runs were never made. Its configuration ended in SIGNOFF OPEN
on two ``tool:`` rows, TopMetal2's chip-wide minimum and the equivalence
check of lane 2's products, its proof against release 1.2 ended without an
answer, and its slowest clock tree pin was 0.1 ps slower than release 1.2's.

What it changed
~~~~~~~~~~~~~~~

- **The change.** ``eco/10_operand_b_load.patch`` adds each runner's
  ``operand_load`` (a select in its cycle with its operation's stage
  valid) and the lanes' hold; ``eco/20_operand_b_bench.patch`` carries the
  unit benches and the trace top. The reference model's outputs do not
  change, since no output sees the operand in the cycles it now holds.
- **Layout.** ``make change-final`` maps the change onto spares
  (``scripts/operand_patch.py``), moves pins, cuts the changed nets' kept
  wiring back from the pins they lost, routes only the changed nets on
  Metal2 to Metal4 round every other net held as it is, splices the wiring
  in and checks it, in rounds that give up spares or move joins where
  violations stay; the committed lists of those make a build route clean in
  its first round. Three operand nets and one spare tie give up their
  Metal5 wiring (ten vias onto Metal5), named with the reason in the
  ``[frozen]`` table. Release 1.2's fill stays, less the shapes that the
  new wiring and the change's critical nets need clear.
- **Timing.** Setup slack falls from +0.974 to +0.109 ns (+0.038 ns with
  the fill), since the operand paths now pass a hold multiplexer; hold
  stays +0.073 ns. Power is 30.93 mW against 30.75 mW. The clock tree's
  slowest pin is 0.1 ps slower than release 1.2's (open).
- **Checks.** The change's configuration, its rule as a check with a fault
  run and a mutant run, the mask check, the final netlist proof against
  the patched RTL, the release proof with its co-simulation stand-in, and
  release 1.2's own checks on the change's layout (doc/checks.rst, Checks
  of a metal-only change).
- **Hand-off.** The change's views in ``build/change/views``, with the
  spare map marking the used spares, and the port arcs that moved
  (doc/integration.rst, Release 1.3).


Release 1.2
-----------

Release 1.2 is commit ``7f9c341``. It is release 1.1.1 with spare cells in
its base layers, so that a late functional fix costs only metal masks, and
the layout closed again round them; the RTL and the netlist of synthesis
are unchanged. Two whole runs of ``make signoff`` with ``signoff 1.6d``,
each from a fresh clone with an empty build/, ended in **SIGNOFF OPEN** with
one open item, TopMetal2's chip-wide minimum density (``tool:``), and built
the same netlist, DEF and GDS; two more clones repeated it
(runs/24_release.rst). The kit's extra DRC rules, outside sign-off, found
no error in 292 rule checks on its GDS. Every other check of
the sign-off command passed, and every own check passed. Since only SIGNOFF
PASS is signed off, release 1.2 is not signed off in that sense.

Changes from release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes and what they gained are recorded in runs/23_spares.rst.

- **Spare cells.** A layout stage after global placement builds 54 clusters
  of 947 cells: each cluster a NAND2, NOR2, inverter, AOI21, OAI21, MUX2,
  XOR2, buffer, a scan flop with reset and its own tie cells, and the
  clusters next to the multiplier lanes' operand B registers sized for
  twice the next planned change (174 MUX2, 54 OR2 and 9 buffers against
  105 gates). Every register lies within 147.2 um of a cluster, under the
  rule of 150 um, which the cost of an ECO wire at 115 MHz sets
  (doc/floorplan.rst, Spare cells). Inputs are tied, outputs open, and the
  58 spare flops hang on the clock tree and the scan chains, so that a
  change that uses one touches neither.
- **Checks.** ``make check-floorplan`` holds the spares to the plan (kinds
  by region, the distance rule, every input tied, no output connected but a
  flop's scan path, the sizing) and prints the cell count with the spares
  apart; ``make check-floorplan-fault`` adds two broken copies, one with a
  cluster removed and one with a spare input left floating. The scan check
  passes with the spare flops on the chains, and the final netlist, spares
  in, is proved equal to the RTL.
- **Hand-off.** ``make views`` writes the spare map,
  ``suleja_cas_spares.txt`` (doc/integration.rst, Metal-only changes).
- **Re-close.** The routed repair first keeps loads and slews 5% inside
  their limits on the sign-off extraction, and then repairs setup to a
  margin of 1.0 ns, the fill's threshold for critical nets; tree buffers
  are raised a size above 0.11 ns; Metal2 and Metal3 fill keep the rule's
  0.42 um from drawing and get a pass across their routing direction.
  Setup slack is +0.974 ns (+0.862 ns with the fill) against +0.657 ns,
  hold +0.073 ns (+0.085 ns) against +0.078 ns, the clock check 1.666 ns
  of insertion, 0.257 ns of skew and 0.146 ns at the slowest tree pin
  (slow, with fill), and power 30.75 mW against 30.18 mW. Metal2 is at
  35.95% and Metal3 at 37.76% over the outline (35.94% and 37.02% in
  1.1.1), and every other layer at or above its 1.1.1 figure but GatPoly,
  which the cells alone draw (22.83%, minimum 15%).
- **The memory copies of releases 1.0 to 1.1.** A per-layer XOR of each
  memory's cell in release 1.1's GDS against the kit's own layout, merged,
  found no difference on any layer, so those copies drew exactly the kit's
  geometry (runs/22_memory_xor.rst). ``make memory-xor`` holds the current
  GDS to the same test.
- **Documents and settings.** The README is short, and the release
  histories are here. The sign-off configuration keeps ``patience = 2``,
  now for the rtl check's second proof pass, which took 140 s and 155 s in
  the 1.1.1 runs against a two-minute time-out (runs/21_release.rst).

Release 1.1.1
-------------

Release 1.1.1 is commit ``e01f8da``. It is release 1.1's layout (the same
RTL, netlist and final DEF) with its GDS mended, and it is the filled macro
that the chip team takes. Two whole runs of ``make signoff`` with
``signoff 1.6d``, each from a fresh clone with an empty build/, ended in
**SIGNOFF OPEN** with one open item, TopMetal2's chip-wide minimum density,
a ``tool:`` row of signoff/pending. Every other check of the sign-off
command passed, LVS and DRC of the filled layout among them, and every own
check passed (runs/21_release.rst). Since only SIGNOFF PASS is signed off,
release 1.1.1 is not signed off in that sense.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The changes and what they gained are recorded in runs/20_lvs_memory.rst.

- **Each memory goes into the GDS under cell names of its own.** The GDS
  stream read the three memories' GDS files into one layout, and added each
  cell that an earlier file had named to that file's cell. The memories
  share 85 inner cell names, so each memory's array was placed 97 to 200
  times over on the same spots (471 million Metal1 shapes in a flat read of
  the macro, against 3.46 million now, and the five memories draw 2.81
  million themselves). The decks found no marker on those copies. That
  the copies drew exactly the kit's geometry was not shown in this release,
  since only shape counts were compared; a per-layer XOR of each memory's
  cell in release 1.1's GDS against the kit's own layout, merged, later
  found no difference on any layer (runs/22_memory_xor.rst). Every flat read
  of a memory layer was hundreds of times too large. ``scripts/memory_gds.py``
  now gives each memory's inner cells names of their own before the stream,
  and ``make memory-gds-check``, one of the own checks of ``make signoff``,
  compares the shape count of each memory's cell in the GDS with its own
  file, layer by layer, with a fault copy that fails it.
- **LVS of the filled layout passes** in the sign-off command (12 of 12
  items), in minutes and at about 2 GB, where release 1.1's ran out of
  memory. The earlier stand-in, the sign-off LVS of the layout without
  fill, leaves ``make signoff``. ``make fill-isolation`` stays.
- **The density deck reads the layout right.** Its readings of 89.97% on
  Metal1 and 125% on GatPoly came from the stacked memory copies, not from
  the deck. It now agrees with ``make density`` to the hundredth, and its
  Metal1 row left signoff/pending.
- **Metal1 fill keeps 1.0 um from the memories** again, as the other layers
  do. Metal1 is at 38.40% over the outline (37.86% in 1.1), above its 38%
  target. Every other density figure and window is 1.1's.
- **A whole run always ends in a verdict.** ``make signoff`` runs the
  sign-off command under a 40 GB address-space limit
  (``SIGNOFF_MEMORY_GB``). A step that outgrows it fails its own check with
  the allocation's error and the others go on to the verdict, as probes
  under a 20 GB limit showed. No step came near it, and the machine peaked
  at 12.9 GB in the first release run.
- **A whole run takes half an hour from a clean clone** (32 and 34
  minutes), of which the sign-off command takes about 11 minutes. Release
  1.1's DRC step spent about 90 minutes on the memory copies, and release
  1.0.1's whole run took about two hours. How much of that the copies cost
  was not measured.

Release runs
~~~~~~~~~~~~

Main was cloned twice into a fresh folder with an empty build/, at
``e01f8da``, and ``make signoff SIGNOFF_CORES=8`` ran in each, without the
release bars since one row is pending (runs/21_release.rst). Each run
rebuilt the netlist, layout and GDS byte for byte alike (DEF
``05b0d7b9...``, GDS ``a11916d4...``), and each ended in **SIGNOFF OPEN**.
29 groups passed, ``drc`` was open on TopMetal2's global minimum alone
(``tool:``), and every own check passed. The record check found all 17 main
figures equal to runs/signoff.csv.

The kit's extra DRC rules ran outside sign-off on the same GDS and found no
marker in 292 rule checks, in 3,511 s on two threads, against 5,589 s on
release 1.1's GDS (runs/21_release.rst).

The open row
~~~~~~~~~~~~

TopMetal2 is empty in the macro by the hand-off sheet, so the kit's global
TopMetal2 minimum of 25% is the chip's to meet, by filling TopMetal2 over
and round the row of copies (doc/integration.rst, Fill and density).
Nothing else is open in the sign-off command's verdict. The open list at
the end gives the weaknesses that stand outside it.


Release 1.1
-----------

Release 1.1 set out to make the macro manufacturable as delivered. It draws
its own fill to the kit's density rules, counts the fill in its timing and
views, and turns the kit's density rules on in the sign-off configuration.
It is commit ``7d12b9c``. It is not signed off, since it reached no
whole-run verdict (below), and release 1.1.1 replaces it. The RTL and the
netlist of synthesis are those of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- **Fill stage in make final** (doc/floorplan.rst, Fill, and
  runs/17_fill.rst). After the routed repair, fillers become decoupling
  cells of the same width where no wire stops it (41,618
  ``sg13g2_decap_8``). This lifts Activ, since Activ fill may not lie over a
  cell. Activ fill goes where no cell stands, and metal fill is drawn on
  Metal1 to Metal5 and round the TopMetal1 straps, to the kit's filler
  rules, cited with their values. TopMetal2 stays empty. Every density rule
  on a layer the macro draws is met over the outline and in every 800 um
  window (Metal2 is the thinnest, 35.9% against 35%), by the sign-off
  command's density rules and by ``make density``.
- **Fill kept off the critical wiring.** Fill keeps 1.5 um from clock nets
  and from the nets of every setup path under 1.0 ns, and 1.0 um from their
  wiring on the layers above and below. On the worst path this took the
  fill's cost from 0.29 ns to 0.03 ns, and at the slowest tree pin from
  19 ps to 2 ps. Metal1 fill kept 4.0 um from the memories in 1.1, to keep
  the sign-off DRC step off the memories' Metal1 (1.0 um again in 1.1.1).
- **Routed repair on sign-off parasitics.** A stage before the fill reads
  the routed design's parasitics from an extraction that agrees with
  sign-off's, where the router's own read the worst path about a nanosecond
  better, and repairs setup to a 0.45 ns margin. It sized three drivers up
  on release 1.0's worst path (``u_engine.u_runner`` ``g_register[18]`` to
  ``u_interpolator.input_window``). Sign-off setup went from +0.265 to
  +0.657 ns, and +0.626 ns with the fill counted. Uncertainty, derates and
  constraints are unchanged.
- **Timing, clock check, views and power count the fill.** The fill is
  drawn into the GDS alone, and sign-off's extraction reads the routed
  database, so it does not see the fill. A copy of the database carries the
  fill as grounded wiring. ``make fill-timing`` times every corner and mode
  with and without it, the clock check and the views' SPEF and Liberty read
  it, and ``make fill-power`` measures what it adds to the power (0.270 mW,
  0.9%).
- **The kit's density rules in sign-off** (``density = true``). TopMetal2's
  global minimum is a rule of the chip, which the deck judges over the
  block alone. It stands on signoff/pending with a reason starting
  ``tool:``, and ``make topmetal2-check`` stands in.
- **The kit's extra DRC rules** on release 1.1's GDS, outside sign-off,
  found no marker in 292 rule checks (runs/19_release.rst). The first
  filled layout had 1,997 pSD markers beside decoupling cells, and the
  decoupling cells now go only where the rules allow.

Release run
~~~~~~~~~~~

Commit ``7d12b9c`` was cloned into a fresh folder with an empty build/, and
``make signoff SIGNOFF_CORES=8`` ran without the release bars
(runs/19_release.rst). The sign-off command passed all 19 groups it
finished and every own check passed. Its LVS step then outgrew the
machine's 47 GB (and 80 GB of added swap on a second try), so the run has
**no verdict**. That record put the growth down to the memories' own
shapes, with a shape count that was wrong, and Metal1's density reading of
89.97% to the deck's deep mode, which was wrong too
(runs/20_lvs_memory.rst). The memories draw 2.81 million Metal1 shapes, and
the growth, like the deck's readings, came from the GDS stream's copies of
the memories' arrays, which 1.1.1 removes. Every other check of the
sign-off command ran on 1.1's filled layout by ``--only`` and passed, except
TopMetal2's and Metal1's density rows. The gatesim check timed out beside
the DRC step's 90-minute preparation and passed alone.


Release 1.0.1
-------------

A clean rerun of release 1.0's commit failed the rtl check. A fresh clone
of ``fd6ab00`` (release 1.0 with documentation changes only), with an empty
build/ and the sign-off command ``signoff 1.6d``, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``. It rebuilt a netlist and a
layout byte-identical to release 1.0, passed every other group and every
own check, and ended::

    FAIL  rtl          6 of 7 items passed, 7923 s
            fail random: 5 differences from the RTL in 64 random runs of 20000 cycles:
              u_engine.g_multiplier[0].g_present.u_multiplier.b[13] in cycle 600,
              u_engine.g_multiplier[0].g_present.u_multiplier.b[14] in cycle 600,
              u_engine.g_multiplier[0].g_present.u_multiplier.b[15] in cycle 600,
              u_engine.g_multiplier[2].g_present.u_multiplier.b[15] in cycle 683,
              u_engine.g_multiplier[0].g_present.u_multiplier.b[12] in cycle 916
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 251 of 15743 compare points rest on 20000 random cycles
              (u_detector.error_phase[0], u_detector.error_phase[10], u_detector.error_phase[11] and 248 more)
    SIGNOFF FAIL suleja_cas (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The cause lies in the check, not in the netlist (runs/15_rtl_check.rst):

- That whole run built a smaller compare model than the check does on the
  same files. It had 15,743 points with 4,830 registers, against 15,959
  with 4,906 in every run of the check alone (seven draws, the default and
  ``--seed`` 2, 3, 4, 5, 7 and 8, each with 0 differences in 64 random
  runs).
- The differing registers are operand B registers of the multiplier lanes.
  In the first kernel pass of every forward pass, operations of no symbol
  select register-file entries and the phase error register that nothing
  has written since power-up. These registers therefore hold power-up state
  for a few cycles, and the runner writes nothing from them (``make
  operand-trace`` shows it in four states, with every bench run passing). A
  register left out of the smaller model starts from a value of its own in
  each design, and then such an operand register differs.
- A full proof finds the final netlist equal to the RTL at every output and
  memory pin from reset, with the RTL in any power-up state (``make
  equivalence-final``, now part of ``make signoff``, with a broken copy
  that it must and does find different).

No RTL or synthesis change follows. The RTL stays frozen at ``b8a7615``,
and the layout is release 1.0's.

Release 1.0.1 is commit ``11f0696``, which adds that proof to the own
checks. Cloned into a fresh folder with an empty build/, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` with ``signoff 1.6d`` rebuilt
synthesis, every layout stage and the GDS byte for byte as in release 1.0,
ran the whole sign-off with the release bars and every own check, and
ended in SIGNOFF PASS in 2 h 02 min (runs/16_release.rst). The rtl group
passed with the model of the check run alone: 4,660 of 4,906 registers
proved, 246 of 15,959 points on random runs, 0 differences. The record
check found all 17 main figures equal to runs/signoff.csv, so the targets
table's figures were unchanged. Run again in the same clone with ``--only
rtl`` and two other draws (``--seed`` 7 and 8), the rtl check passed with
the same model and no difference. ``make signoff SIGNOFF_FLAGS=--record``
then repeated the whole sign-off there and gave SIGNOFF PASS with every own
check, in 1 h 50 min, writing the same 15 figures to runs/signoff.csv.
Later commits add only the operand trace (``make operand-trace`` and its
top under tests/xtrace) and documentation, which neither the sign-off nor
the own checks read.

The verdict of a whole run's rtl check has not been shown to repeat in
every run. Its compare model varies between whole runs on the same files
(15,743, 15,959 and 15,998 points in the rerun, the 1.0.1 release run and
its recorded repeat), and of the five whole runs at this layout (runs 12,
14, the rerun, 16 and its repeat) the rerun's smaller model failed. Nothing
in signoff/pending stands for it, since a row under which nothing fails
must go. The open list below keeps it.

Release 1.0.1 draws no fill and is below the kit's density minimum on most
layers.


Release 1.0
-----------

Release 1.0 is commit ``c1b3b59``. Cloned into a fresh folder with an empty
build/, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis, every
layout stage and the GDS, ran the whole sign-off with the release bars and
the own checks, and ended in SIGNOFF PASS (runs/14_release.rst). Its 15
main figures agree with runs/signoff.csv, recorded by the whole run on the
same layout (runs/12_recorded_signoff.rst).

The hand-off views come from ``make views`` after ``make final``, under
build/views:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - files
   * - layout
     - ``suleja_cas.gds`` (memories merged), ``suleja_cas.lef`` (abstract
       with antenna figures)
   * - netlist
     - ``suleja_cas.v``, without supplies and filler
   * - timing
     - ``suleja_cas_{slow,typ,fast}.lib`` (functional),
       ``suleja_cas_shift_{slow,typ,fast}.lib`` (scan shift),
       ``suleja_cas_{slow,typ,fast}.spef``
   * - constraints
     - ``suleja_cas_func.sdc``, ``suleja_cas_shift.sdc``
   * - test
     - ``suleja_cas_scan.txt``, ``suleja_cas_scan.def`` (the eight scan
       chains)

``make views-check`` and ``make lef-check`` hold them to the layout. The
integration notes (doc/integration.rst) tell the chip team how to use them:
the row and its orientations, clocks, port budgets, antennas, fill and
density, power, scan test and netlist simulation.

Releases 1.0 and 1.0.1 left these items open, each with its reason in the
open list below:

- no fill is drawn, and the density rules were not run;
- the wire corners are scaled from one nominal extraction;
- three surviving mutants rest on an argument rather than a proof;
- the rtl check of a whole run did not repeat in one of three runs.


Closed items
------------

- RTL freeze at commit ``b8a7615`` (runs/rtl_freeze.rst).
- The specification (doc/), the bit-exact reference model (model/), and
  the test vectors it writes (tests/cases/).
- The full RTL at ``MUL_COUNT`` 3 (rtl/), unit tests (tests/unit/) and the
  top-level testbench (tb/), passing every run, with coverage and mutants
  over their bars.
- Constraints for the functional and scan-shift modes (constraints/), with
  a clock-path transition limit of 0.15 ns that every tree pin meets at
  every corner.
- The layout flow through placement, scan stitching, clock tree, routing
  and GDS (flow/), with its floorplan check, and equivalence of the placed
  netlist with the RTL in CI.
- Every clock-domain crossing listed with its scheme and reason.
- The whole sign-off of the run 11 layout, SIGNOFF PASS with an empty
  signoff/pending, recorded in runs/signoff.csv
  (runs/12_recorded_signoff.rst), and the release runs of 1.0
  (runs/14_release.rst) and 1.0.1 (runs/16_release.rst).
- The rtl check's failure on a clean rerun of release 1.0, traced to the
  check's compare model and to operand registers that hold power-up state
  (runs/15_rtl_check.rst), with the final netlist proved equal to the RTL
  from reset in every ``make signoff`` (``make equivalence-final``).
- The hand-off views (GDS, LEF with antenna figures, Liberty of both modes
  at the slow, typical and fast corners, final netlist, SPEF, SDC by mode,
  scan chain description) from ``make views``, with every port arc within
  3% of the layout's own timing.
- Every bench run on the final netlist with the kit's cell models (``make
  netlist-bench``).
- The kit's extra DRC rules on the release 1.0 GDS, 292 rules with no
  marker, beside the main deck's 590 in sign-off (runs/13_extra_drc.rst).
- Setup slack, closed in 1.1. It was +0.265 ns in 1.0, through small
  drivers on long wires that the router's own extraction read about a
  nanosecond better than sign-off. The routed repair on sign-off parasitics
  takes it to +0.657 ns (+0.626 ns with the fill).
- Fill to the kit's density rules on every layer the macro draws, with the
  timing, the clock check, the views and the power counting the fill, and
  the kit's density rules turned on in the sign-off configuration (release
  1.1, runs/17_fill.rst, runs/19_release.rst).
- The kit's extra DRC rules on release 1.1's filled GDS, 292 rule checks
  with no marker (runs/19_release.rst), on release 1.1.1's, 292 rule
  checks with no marker (runs/21_release.rst), and on release 1.2's, 292
  rule checks with no error (runs/24_release.rst).
- LVS and DRC of the filled layout in the sign-off command, and whole
  release runs that end in a verdict. Release 1.1.1 gave SIGNOFF OPEN twice
  from clean clones, with only TopMetal2's chip-wide minimum open
  (runs/20_lvs_memory.rst, runs/21_release.rst).
- The memories in the GDS, each with the shape count of the kit's own
  layout on every layer it draws (``make memory-gds-check``).
- The memory copies in the GDS of releases 1.0 to 1.1 drew exactly the
  kit's geometry: a per-layer XOR of each memory's cell in release 1.1's GDS
  without fill against the kit's own layout, both merged, found no
  difference on any of 27 layers of the three memories, and a flat XOR in
  tiles agreed on Metal1 (runs/22_memory_xor.rst).
- Spare cells in the base layers for a metal-only change: 54 clusters of
  947 cells with every register within 150 um of one, sized for twice the
  operand select change next to the multiplier lanes, held by the
  floorplan check with two broken copies, on the clock tree and the scan
  chains, and listed in the spare map of the views (release 1.2,
  runs/23_spares.rst, runs/24_release.rst).
- The operand B registers of the multiplier lanes hold between operations
  (release 1.3 on spares, release 1.4 in the RTL), held to that rule in
  every core cycle by ``make operand-trace``.
- The five interface faults of burst ends, ``LLR_TIMEOUT`` writes and
  ``CARRIER`` writes, each with a bench run that fails before the repair
  (release 1.4, runs/26_relayout.rst).
- Own checks whose failures a pending row could excuse beyond the miss it
  names: each check keys at most one row, and fault runs none (release
  1.4).


Open items and known weaknesses
-------------------------------

- ``MUL_COUNT`` 2 cannot meet its 13,000-cycle allowance (DR-13), and the
  design at 3 has 37,510 cells in release 1.4 against the estimate of about
  32,000.
- Five mutants survive the bench in release 1.4, within the bars: the
  ``count_full`` update at a wait's end and the start term of a completed
  load while a burst is loaded (both in the repaired burst-end logic), the
  lost reset of ``u_rotator.rotated_valid``, the slope term of
  ``u_interpolator.pair_valid`` stuck at 1, and the backward runner's
  operand load in its first cycle. No port sequence that the specification
  allows tells the first four from the design, as doc/checks.rst argues and
  shows in simulation, and ``make operand-trace-mutant`` catches the fifth.
  The argument for the first four rests on reasoning and port traces, not
  on a proof.
- The tree's sizing rule works on global-route wires. With the fill
  counted, 5 ps of the 0.15 ns transition limit remain at the slowest pin
  in 1.4 (4 ps in 1.2, 5 ps in 1.1.1, 7 ps in 1.0). At the 1.1.1 threshold
  of 0.12 ns one pin of the 1.2 layout reached 0.154 ns, and the threshold
  is now 0.11 ns.
- Global routing ends 1,170 tracks over the adjusted capacity in release
  1.4 (1,854 in 1.2), all within the free tracks. The detailed route is
  clean.
- The wire corners of the sign-off timing, the clock check and the views
  scale one nominal extraction's capacitance by 1.12 and 0.88, since the
  PDK has no reference extraction rules per corner.
- Releases 1.0 and 1.0.1 draw no fill and were below the kit's minimum
  density on most layers. Releases 1.1 and 1.1.1 draw it. In 1.1.1 every
  layer the macro draws is within the kit's limits, by the sign-off
  command's density deck and by ``make density`` alike, and TopMetal2 is
  the chip's.
- TopMetal2 stays empty for the chip, so the kit's deck fails the block on
  TopMetal2's global minimum (TM2.c), a rule of the whole chip. This is the
  one row of signoff/pending (``tool:``), with ``make topmetal2-check``
  standing in, and the reason release 1.1.1's runs end in SIGNOFF OPEN, not
  PASS.
- The fill is drawn into the GDS alone, and sign-off's timing, power and IR
  drop extract the routed database without it. ``make fill-timing`` shows
  the timing with the fill (grounded, so on the safe side) and ``make
  fill-power`` the power it adds, 0.270 mW (0.9%), with the sign-off
  workload's activity. The nets that the memories drive get no activity
  there, and the IR drop with the fill is scaled from the power, not run
  (doc/integration.rst).
- Metal2 density is 35.95% over the outline in 1.2 (35.94% in 1.1.1),
  0.95 points over the kit's minimum and under the design target of 38%,
  and its lowest 800 um window is 27.75% (27.8%). The routing's pin access
  and jogs in the logic column leave gaps too narrow for the 1.0 um least
  filler width. With the spares in, Metal2 first fell to 35.2%; the fill's
  space to drawing on Metal2 and Metal3 is now the rule's 0.42 um, with
  nothing to spare. Metal1 meets its target at 38.4%.
- The kit's extra DRC rules run outside sign-off, and sign-off's release
  bars leave them out above 10,000 cells, so a later layout is checked by
  them only if that run is repeated (about an hour on two threads). On
  release 1.1's, 1.1.1's and 1.2's GDS they find no marker. On the first filled
  layout they found 1,997 pSD markers beside decoupling cells, which ``make
  psd-probe`` counts in a minute.
- Release 1.1 has no whole-run verdict. Its GDS held the memories' arrays
  many times over, and the sign-off command's LVS step outgrew the machine
  on it (runs/19_release.rst, corrected by runs/20_lvs_memory.rst). Release
  1.1.1 replaces it.
- Release 1.3 was not released. Its equivalence check left lane 2's 27
  product registers undecided (``tool:``), its proof against release 1.2
  ended without an answer, and it kept less margin than release 1.2
  (runs/25_change.rst). Release 1.4 builds its change from the RTL.
- The sign-off command runs under a 40 GB address-space limit in ``make
  signoff``, and a step that needs more fails its check as an error instead
  of stopping the run. That was seen on probes under 20 GB, not on a whole
  run, and no step of the 1.1.1 runs came near it.
- The rtl check rests on random simulation for 246 of its 15,929 compare
  points in release 1.4's recorded run, 245 of 15,959 in release 1.2's runs,
  and for 246
  points (multiplier and reciprocal products, the detector's errors, the
  rotator and seven interpolator terms, in release 1.0.1's run, and 247 of
  15,998 in its recorded repeat). Its whole-run model varies from run to
  run, and its verdict did not repeat once. A clean rerun of release 1.0
  built a model of 15,743 points and found differences in the multiplier
  lanes' operand registers, which the check alone never did in seven draws,
  nor the whole run of release 1.0.1 (runs/15_rtl_check.rst). Which
  registers that model left out was not seen, since that run's folder was
  not kept. The operand registers take power-up state in the first kernel
  pass of each forward pass, by design, and ``make equivalence-final``
  proves every output and memory pin equal to the RTL from reset.
- The bench script ``tests/run_bench.sh`` with ``DESIGN_FILES`` set to a
  netlist still fails, since its simulator never releases the kit's flops
  from reset (tools/README.rst). ``make netlist-bench`` runs the same bench
  on the netlist with the team's simulator and passes. No timing simulation
  with delays from the layout is delivered.
- A whole sign-off run of 1.0.1's layout took about two hours and up to
  31 GB, and 1.1's DRC step prepared the layout for about 90 minutes,
  stalling the other groups (gatesim timed out beside it once). The memory
  copies in those GDS files account for the DRC and LVS steps' part of
  that, and a 1.1.1 run takes about 11 minutes of sign-off. Which part of
  1.0.1's two hours they caused was not measured.
