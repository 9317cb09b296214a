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
lists.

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
per layer, 40 layers, 244 s)::

    CHANGED MASKS
      Metal1 (metal): 163.0186 um2
      Metal2 (metal): 8220.2589 um2
      Metal3 (metal): 11749.4275 um2
      Metal4 (metal): 7615.3274 um2
      Metal5 (metal): 46.1070 um2
      Via1 (metal): 28.1838 um2
      Via2 (metal): 102.8907 um2
      Via3 (metal): 39.9247 um2
      Via4 (metal): 0.3610 um2
    PASS mask xor: no base layer differs, metal masks that change: Metal1,
    Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

Metal1 changes where new wiring reaches the spares' pins (23 um2 drawn) and
140 fill squares give way; Metal5 and Via4 by the four nets above, which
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
     - 38.40% (37.59 to 38.65)
     - 35 to 60% (windows 25 to 75)
   * - Metal2
     - 35.95% (27.75 to 37.71)
     - 35.81% (27.56 to 37.71)
     - 35 to 60% (windows 25 to 75)
   * - Metal3
     - 37.76% (30.14 to 39.44)
     - 37.74% (30.09 to 39.44)
     - 35 to 60% (windows 25 to 75)
   * - Metal4
     - 41.32% (33.13 to 44.99)
     - 41.13% (32.86 to 44.99)
     - 35 to 60% (windows 25 to 75)
   * - Metal5
     - 48.98% (36.87 to 58.25)
     - 48.98% (36.86 to 58.25)
     - 35 to 60% (windows 25 to 75)

Activ, GatPoly and TopMetal1 are unchanged. Every layer stays within the
kit's limits (TopMetal2's chip-wide minimum apart), but the margins are not
all release 1.2's: Metal2 keeps 0.81 points over its minimum (0.95 in
release 1.2) and its lowest window 2.56 points (2.75), since the fill gives
way to the new wiring and is not redrawn where wiring left. This is open.

Port arcs
~~~~~~~~~

``make views-compare``: of 706 arcs in each functional model and 711 in
each shift model, these moved by 1 ps or more (slow corner; typical and
fast in brackets):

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
