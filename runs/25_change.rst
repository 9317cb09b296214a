Release 1.3: the operand B change on release 1.2's base layers
===============================================================

Sign-off command: ``signoff 1.6d``. Start: release 1.2's routed database as
``make final`` builds it from commit ``7f9c341``'s files (DEF ``49a62ed8``,
GDS ``63f00f37``). The figures below come from the layout of the commit that
adds this record, built in the working folder, unless a line says otherwise.

The change makes each multiplier lane's operand B register ``b`` load only
for an operation of a symbol (doc/plan.rst, Operand B holds between
operations). The RTL and bench change is ``eco/10_operand_b_load.patch`` and
``eco/20_operand_b_bench.patch``; ``make change-src`` applies them to a copy
of the sources, and ``make change-synth`` resynthesizes the copy with the
same script. rtl/ keeps the frozen content of ``b8a7615``.

The change in the layout
------------------------

``make change-final`` builds it (mk/change.mk):

- ``scripts/operand_patch.py`` maps the change onto spares. Per lane, 24
  hold multiplexers next to the operand B flops (A0 the flop's Q, A1 the old
  operand, output to D), the load as the RTL's own function (per stage group,
  ``stage_valid`` AND the OR of its cycle bits, by a multiplexer whose A0
  stays tied low, and OR2 gates), one OR of the passes taken by a buffer for
  each eight multiplexers, and a buffer next to each runner register that
  gains more than one load.
- ``flow/change_edit.tcl`` moves pins onto the spares: no cell is added,
  removed, moved or resized.
- Nets whose wiring reaches Metal5 keep it. ``scripts/cut_wires.py`` cuts
  them back from the pins they lost, over a graph of the router's points, to
  the first via onto Metal4, and names where new wiring joins them.
- ``flow/change_route.tcl`` routes only the changed nets, on Metal2 to
  Metal4, in a scratch session where every other net's wiring is held as
  special wiring. ``scripts/splice_nets.py`` takes the new wiring into the
  edited layout and meets each join at a point of the kept wiring's paths.
- ``flow/change_check.tcl`` runs the router's check and the antenna check on
  the spliced layout. A round with violations gives up the spares at them or
  moves the joins (``scripts/change_avoid.py``); a net whose joins two rounds
  could not close is routed again in full and gives up its Metal5 wiring.
  The lists of a clean build are committed
  (``flow/change_spares_avoided.txt``, ``flow/change_joins_moved.txt``), so
  a build from the same files routes clean in its first round.
- ``scripts/fill_patch.py`` keeps release 1.2's fill and removes the Metal1
  to Metal4 shapes that the new wiring needs clear; Metal5, TopMetal1 and
  Activ fill are release 1.2's.

Runs on the way
---------------

- **Load logic.** The planned form of the load (scripts/operand_change.py)
  left the largest stage group undecoded, so ``b`` also loaded in cycles
  with no operand B select. The equivalence checker could not pair the
  registers, and the final netlist proof ended without an answer. The load
  is now the RTL's function for every register state; the edited netlist was
  then proved equal to the patched RTL.
- **Held wiring.** A plain reroute of the changed nets moved their release
  1.2 wiring off Metal5: the frozen check counted 63 vias onto Metal5 gone on
  62 nets. Keeping that wiring, cut back from lost pins, removed most of it.
- **Load copies.** With the OR gates of the load driving eight selects
  across a lane, one inverter carried 406 fF and the selects reached 2.55 ns
  of transition at the slow corner; buffers now take each eight.
- **Operand driver.** Moving the operand's driver to a net of its own, so
  that the flop kept its pin's wiring, sent the operand from the driver to a
  multiplexer and back, and setup missed by 0.57 ns. The flop's D now moves
  to the multiplexer next to it, as first planned.
- **Load of the runner registers.** The first layout with buffers for the
  runner registers took each from the nearest free buffer spare, which lay
  up to 495 um away, so the register's own output carried its wiring and
  the way to the buffer: ``u_smoother.u_runner.stage_valid[3]`` drove
  324.6 fF at the slow corner against the limit of 300 fF. The buffer is
  now chosen near the register and on the way to its new loads (twice the
  register's leg plus the rest of the way, a gate of drive 1 counted 60 um
  further), and a multiplexer with S and A1 tied low, or an OR2 with B tied
  low, serves as a buffer where no buffer spare lies near: 9 buffers and 12
  multiplexers, the farthest 209 um from its register. The electrical
  check passes, 19 of 19 items.
- **Metal5.** Seven operand nets whose joins to their kept wiring two
  rounds could not close were routed again in full, and gave up their
  release 1.2 wiring on Metal5. Their joins lay below the via onto Metal4
  in the crowded rows of the operand B flops. A join that fails twice there
  now moves up, below the via onto Metal5, and the short link between the
  new wiring's via and the join's via, across Metal4's direction, gets a
  patch over both vias' enclosures, since the notch between them was the
  violation in each such round (Metal4 spacing within the net). Three nets
  still fail below Metal5 in four rounds (the next values of lane 1's
  ``b[10]`` and lane 2's ``b[7]`` and ``b[22]``: ``_23678_``, ``_30377_``,
  ``_30470_``) and are routed again in full on Metal2 to Metal4; the spare
  tie ``spare_c43_tie_14``, whose three multiplexers all became hold
  multiplexers, keeps no load and loses its wiring. These four nets lose
  ten vias onto Metal5 and five small Metal5 shapes, and nothing is added
  on Metal5; the change's configuration names them under ``[frozen]``
  ``except`` with that reason, and the frozen check passes.
- **Fill.** The change first kept release 1.2's fill but round its own
  critical changed nets, and setup with the fill was -0.043 ns at the slow
  corner (``make change-fill-timing``): the operand paths through the hold
  multiplexers are now the critical ones, and release 1.2's fill, drawn
  when they had more than 1.0 ns of slack, lay close to their unchanged
  nets. Every net critical in the change (806 on paths under 1.0 ns) now
  keeps the clock nets' space from the fill, as release 1.2's critical nets
  did, and setup with the fill is +0.037 ns, for 2,010 um2 more of Metal2
  fill removed.
- **Clock tree.** The change's clock check (``make change-clock-check``)
  holds the slowest tree pin of each corner and mode to release 1.2's, read
  to 0.1 ps from the lists of every tree pin's slew (with the fill). The
  layout of commit ``048b2d5`` gave 0.1496 ns at ``clkbuf_0__00433_/A``
  against 0.1465 ns at the slow corner: the operand net
  ``change_lane0_b15_next`` ran on Metal2 on the track beside the clock
  gate output ``_00433_`` for 8.4 um, and that net's load rose from 4.54
  to 5.06 fF. In the scratch routing session, the wiring of every net that
  a clock gate drives now keeps the next track on each side free (an
  obstruction of 0.48 um on Metal2 and Metal4, 0.42 um on Metal3; 330
  shapes), and the change routes clean in its first round (commit
  ``f159b68``). The slowest pin is then 0.1466 ns, still 0.1 ps over
  release 1.2's: ``_00433_`` is back to 4.56 fF, but the gate's input leaf
  net ``clknet_leaf_5_core_clk`` carries 56.99 fF against 56.41 fF, from new
  wiring beside it. This is open (signoff/pending): the next layout extends
  the free track to the nets that clock gates take as their clock. A free
  track beside every clock net's wiring (21,701 shapes) left the first
  round with 16 violations after 20 minutes and was stopped.
- **Floorplan check of a change.** Release 1.2's routed floorplan check
  held every input of a used spare off the ties, which a multiplexer used
  as an AND (A0 low) or as a buffer cannot meet: 39 problems. A used spare
  may now keep an input on a low tie only as a multiplexer's or OR2's
  constant, must take at least one signal, and fails on any other tied
  input; the three broken copies still fail it.

The build
---------

``make change-final`` at commit ``8d4275d`` routed clean in its first round
from the committed lists (34 spares left out, 36 joins moved), in about 6
minutes, and gave the DEF ``086c7d08``, the final netlist ``6d833e77`` and
the filled GDS ``e96adb21``, the same as the six-round build that wrote the
lists. The fill of commit ``048b2d5`` (above) gives the GDS ``b93d92b1``
from the same DEF, and the clock nets' free track of commit ``f159b68``
the DEF ``5783454f`` and the GDS ``edc0d17d``, with the same final netlist
(``6d833e77``), again clean in the first round. The figures below are of
that layout unless a line says otherwise.

Spares used
~~~~~~~~~~~

164 of the 947 spares, in 18 of the 54 clusters; 783 stay on their ties.
Each is listed with its purpose in ``build/change/flow/spares_used.txt``
and, marked used, in the spare map of the views.

.. list-table::
   :header-rows: 1

   * - purpose
     - kind
     - count
   * - hold multiplexer next to each operand B flop (A0 its Q, A1 the next value, output to D)
     - MUX2
     - 72
   * - AND of a stage group's ``stage_valid`` and the OR of its cycles (A0 tied low)
     - MUX2
     - 15
   * - OR of a stage group's cycle bits
     - OR2
     - 33
   * - OR of the terms of a lane (OR2, or NOR2 and an inverter)
     - OR2, NOR2, INV
     - 10, 2, 2
   * - copy of each lane's load for eight hold multiplexers
     - BUF
     - 9
   * - buffer of a runner register that gains more than one load
     - BUF, MUX2 (S and A1 tied low)
     - 9, 12

By cluster (clusters 34, 41 and 43 hold the mix next to the operand B
registers): 34: 25 MUX2, 14 OR2, 1 BUF, 1 NOR2; 43: 25 MUX2, 17 OR2; 41: 18
MUX2, 12 OR2; 32: 15 MUX2, 1 BUF, 1 NOR2, 1 INV; 33: 4 BUF, 1 MUX2; 30: 3
MUX2, 1 BUF; 45: 3 MUX2, 1 BUF; 42: 2 MUX2, 1 BUF; 40: 2 MUX2; 37: 1 BUF,
1 INV; 27, 31, 35, 36 and 52: 1 BUF and 1 MUX2 each; 28, 29 and 46: 1 BUF
each. The median spare lies 72.5 um from its target, the farthest 343 um
(a lane's load copy).

Nets rerouted
~~~~~~~~~~~~~

``scripts/splice_nets.py``: 352 nets take new wiring (the 164 spares'
outputs, the nets whose pins moved and the three rerouted operand nets), 59
kept nets add new wiring to theirs at a join, 12 nets lost every load and
their wiring (spare ties), and 44,227 nets keep their wiring unchanged.

Masks
~~~~~

``make mask-xor`` (release 1.2's filled GDS against the change's, merged
per layer, 40 layers, 338 s)::

    CHANGED MASKS
      Metal1 (metal): 282.8980 um2
      Metal2 (metal): 10247.4658 um2
      Metal3 (metal): 14432.1635 um2
      Metal4 (metal): 14842.7073 um2
      Metal5 (metal): 46.1070 um2
      Via1 (metal): 28.4913 um2
      Via2 (metal): 102.3226 um2
      Via3 (metal): 39.6302 um2
      Via4 (metal): 0.3610 um2
    PASS mask xor: no base layer differs, metal masks that change: Metal1,
    Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

Metal1 changes where new wiring reaches the spares' pins (24 um2 drawn) and
259 fill squares give way; Metal5 and Via4 by the four nets above, which
held ten vias onto Metal5 in release 1.2 (2, 2, 4 and 2) and five merged
Metal5 shapes of 46 um2.
TopVia1, TopMetal1 and TopMetal2 and every base layer (wells, implants,
Activ, GatPoly, Cont, Activ and GatPoly fill) show no difference. The masks
that the chip team orders are Metal1 to Metal5 and Via1 to Via4.

Density
~~~~~~~

``make density`` and ``make change-density`` (global density over the
outline, and the lowest and highest 800 um window):

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.2
     - release 1.3
     - kit's limits
   * - Metal1
     - 38.40% (37.60 to 38.65)
     - 38.39% (37.59 to 38.65)
     - 35 to 60% (windows 25 to 75)
   * - Metal2
     - 35.95% (27.75 to 37.71)
     - 35.71% (27.36 to 37.71)
     - 35 to 60% (windows 25 to 75)
   * - Metal3
     - 37.76% (30.14 to 39.44)
     - 37.62% (29.75 to 39.44)
     - 35 to 60% (windows 25 to 75)
   * - Metal4
     - 41.32% (33.13 to 44.99)
     - 40.79% (32.08 to 44.99)
     - 35 to 60% (windows 25 to 75)
   * - Metal5
     - 48.98% (36.87 to 58.25)
     - 48.98% (36.86 to 58.25)
     - 35 to 60% (windows 25 to 75)

Activ, GatPoly and TopMetal1 are unchanged. Every layer stays within the
kit's limits (TopMetal2's chip-wide minimum apart), but the margins are not
all release 1.2's: Metal2 keeps 0.71 points over its minimum (0.95 in
release 1.2) and its lowest window 2.36 points (2.75), since the fill gives
way to the new wiring and to the nets that the change made critical, and is
not redrawn where wiring left. This is open.

Port arcs
~~~~~~~~~

``make views-compare``, on the layout of commit ``8d4275d``: of 706 arcs
in each functional model and 711 in each shift model, these moved by 1 ps
or more (slow corner; typical and fast in brackets):

- ``scan_out[3]`` clock-to-output +213 ps (+120, +70): the last flop of
  chain 3 is ``u_smoother.u_runner.cycle[5]``, whose output now also
  reaches the buffer of its new loads;
- ``scan_out[4]`` +35 ps at the slow corner: chain 4 ends on
  ``u_smoother.u_runner.cycle[7]``;
- ``scan_in[6]`` setup -3.4 ps and hold +3.7 ps (-2.0 and +2.2, -1.1 and
  +1.2);
- ``sym_out_data[22]`` and ``sym_out_valid`` +1.0 ps at the slow corner.

Every other arc moved by less than 1 ps. The LEF is not byte-identical to
release 1.2's: it holds the same lines, pins, shapes and obstructions, and
only the order of the PIN entries differs, since the change's database is
read from its DEF, whose PINS section starts with the supply pins, while
release 1.2's LEF is written from the flow's database, which made them last.

The change's own rule
---------------------

The patched trace top (``tests/xtrace/operand_x_tb.sv`` in the patched
copy) holds each lane's ``b`` to the rule in every core cycle of a bench run
in four states: it changes only on the load of an operation of a symbol,
computed from the schedule notes and the runners' ``cycle`` and
``stage_valid`` registers rather than from the design's load logic; no load
brings an unknown bit into it; no operation of a symbol reads it unknown.
On the frozen RTL (``make change-operand-trace-fault``, release 1.2's own
bench and RTL) it fails in the first kernel pass, as it must::

    XTRACE lane 1 b changed at the end of core cycle 876 without the load of
      an operation of a symbol (forward kernel cycle 0, stages valid 001;
      backward idle, stages valid 00000): 000000 to xxxxxx
    XTRACE lane 1 b holds never-written state in core cycle 877: xxxxxxxxxxxxxxxxxxxxxxxx
    XTRACE FAIL: operand B in core cycle 877, lanes 011: load rule broken, never-written state taken
    change-operand-trace-fault: release 1.2 failed as it must

and on the patched RTL (``make change-operand-trace``) it passes::

    BENCH PASS
    XTRACE lane 0 b held its power-up content for 878 core cycles, first loaded at the end of core cycle 878
    XTRACE lane 2 b held its power-up content for 880 core cycles, first loaded at the end of core cycle 880
    XTRACE PASS: in 83579 core cycles b changed only on 196416 loads of operations
      of a symbol and held in 54321, no load brought an unknown bit into it and
      no operation of a symbol read it unknown
    change-operand-trace: pass

Each takes about 5 s. The sign-off bench stays black-box, since the sign-off
command runs it on flattened RTL and on netlists; the patched unit benches
(``eco/20_operand_b_bench.patch``) connect the new load ports and check the
hold there.

Picture
-------

``runs/change.png`` (``make change-final``, from the DEF above): the changed
nets alone with their whole wiring, kept and new, on Metal2 to Metal5, and
each used spare as a box 4 um larger all round. The change lies in the
logic east and south-east of the memories; the densest groups of boxes are
the hold multiplexers and load gates in clusters 34, 41 and 43 beside the
three lanes' operand B registers, and the long runs are the load terms'
wiring from both runners.

.. image:: change.png
   :width: 500

Sign-off of the change
----------------------

``signoff run signoff/suleja_cas_eco.toml --record -j 10`` in the working
folder on the layout of commit ``f159b68`` (DEF ``5783454f``, GDS
``edc0d17d``), beside the change's own checks, renewed the change's rows
of runs/signoff.csv (2,212 s)::

    PASS  lock, design, size, placement, bench (16 of 16), structure, antenna,
          grid, parasitics, crossings, electrical (19 of 19), slack (39 of 39),
          corners, macros, coverage, clocks, constrained, exceptions, sdc,
          frozen (11 of 11), gatesim (24 of 24), power, routing, mutants, ir,
          lvs (12 of 12), rtl, goals (6 of 6)
    OPEN  equiv        5 of 6 items passed, 1546 s   [tool: row, below]
    PASS  rtl          7 of 7 items passed, 2191 s
            note: not a full proof: 274 of 15959 compare points rest on 20000 random cycles
    OPEN  drc          3 of 4 items passed, 2212 s
            fail rule/TM2.c ... [open: tool: ...]
    PASS  goals        6 of 6 items passed (cells_added, cells_removed, cells_moved,
          cells_resized all 0; nets_rerouted = 423, with no bound)
    figures: synth_cells=37620 wire_length_um=2.5564e+06 power_mw=30.93
      setup_slack_ns=0.10898 hold_slack_ns=0.072892 ...
    SIGNOFF OPEN suleja_cas_eco (not signed off): 28 passed; open: equiv, drc;
      not applicable: rebuilt, levels, faults, record

An earlier whole run with --record on the layout of commit ``8d4275d``,
before the equiv row was listed, ended in SIGNOFF FAIL on equiv with the
same 27 registers, setup +0.129 ns and every other group as above.

Coverage was 97.8% of lines and 93.5% of branches; mutants 29 of 30 (all)
and 17 of 20 (control, 3 more proved equivalent), with survivor 107 in the
new load logic beside release 1.2's three. ``make
change-operand-trace-mutant`` plants survivor 107 in a copy of the patched
RTL, and the change's rule fails it in core cycle 6032 in lane 0, where no
port shows it.

**equiv.** The 27 undecided registers are lane 2's products. The change's
final netlist keeps release 1.2's gates for the multipliers, and files.synth
is the patched RTL resynthesized, whose multiplier cones differ from release
1.2's (one product bit's cone has 784 gates in release 1.2's netlist of
lane 2 and 821 in the resynthesis; lanes 0 and 1 differ less and are
decided). The check's last SAT pass gives up at its conflict limit, and a
second run with those registers listed under ``[[retimed]]`` ended the
same. The row stands in signoff/pending as ``tool:``, with ``make
change-equivalence-final`` (the final netlist proved equal to the patched
RTL at every output and memory pin from reset) standing in.

**rtl.** The points resting on random runs did not fall from 245: 274 here,
where a run of release 1.2's configuration in the same session left 284, so
the count moves between runs with the check's own time-outs under load.
They are the multipliers', reciprocal's, detector's, rotator's and
interpolator's products in both releases; no operand B register is among
them in either. The change concerns what those registers hold in cycles no
port reads, which the rtl check compares and decides.

Before and after
----------------

Release 1.2 from its release run (runs/24_release.rst); release 1.3 from
the layout of commit ``f159b68`` as above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func slow (sign-off; with fill)
     - +0.974 ns (+0.862)
     - +0.109 ns (+0.038)
   * - hold, fast (sign-off; with fill)
     - +0.073 ns (+0.085)
     - +0.073 ns (+0.085)
   * - clock, slow with fill: insertion, skew, slowest tree pin
     - 1.666, 0.257, 0.1465 ns
     - 1.666, 0.257, 0.1466 ns
   * - Metal2 density, global (lowest window)
     - 35.95% (27.75%)
     - 35.71% (27.36%)
   * - power, typical, sign-off workload
     - 30.75 mW
     - 30.93 mW
   * - wire length
     - 2,514,470 um
     - 2,556,440 um

Own checks on the final layout
------------------------------

Run on the layout of ``f159b68`` in the working folder: ``make
change-fill-timing`` PASS (table below), ``make change-floorplan-routed``
PASS (164 used spares, 39 inputs held low as constants), ``make mask-xor``
PASS, ``make change-density`` (every layer within the kit's limits but
TopMetal2), and ``make change-clock-check`` FAIL by 0.1 ps at the slow
corner (listed in signoff/pending)::

    corner  mode     setup ns  with fill   change   hold ns  with fill   change
    slow    func        0.109      0.038   -0.071     0.254      0.256    0.002
    slow    shift       8.283      8.119   -0.164     0.254      0.256    0.002
    typ     func        2.353      2.322   -0.031     0.150      0.152    0.001
    typ     shift      11.170     11.072   -0.098     0.150      0.152    0.001
    fast    func        2.913      2.895   -0.017     0.073      0.085    0.012
    fast    shift      12.860     12.792   -0.068     0.073      0.085    0.012
    fill-timing: PASS

``make change-equivalence-final`` proved the final netlist (``6d833e77``,
the same bytes on the layouts of ``8d4275d`` and ``f159b68``) equal to the
patched RTL at 02:50 on this machine; a second run at 05:06, beside the
whole sign-off run and the clock checks, ended without an answer when its budget
ran out (196 points), and a third at 05:36, with less beside it, proved it
equal again. The full own-check set of ``make signoff`` ran once, on the
layout of ``8d4275d`` (``make signoff-change-checks``): scan, reset,
TopMetal2, routed floorplan, views, LEF, netlist bench, equivalence,
release proof fault, co-simulation, operand trace, mask check, fill
isolation and memories in the GDS passed with their fault runs; the release
proof was OPEN (listed); the clock check and its fault run failed there
only for want of release 1.2's own clock run, which ``make signoff`` makes
first; and the fill timing failed (-0.043 ns with the fill), which commit
``048b2d5`` mended. It has not run as a whole on the layout of
``f159b68``.

Not run
-------

- The release runs of release 1.3 from two fresh clones. Two were started
  at ``048b2d5`` and stopped when the clock check failed; none has been
  made on ``f159b68``.
- The kit's extra DRC rules on the change's GDS: started twice and stopped
  each time the GDS changed.
- ``make views-compare`` on the layout of ``f159b68``.
