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
