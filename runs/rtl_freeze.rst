RTL freeze
==========

The RTL is frozen at commit ``b8a7615``: no file under rtl/ has changed since,
and design.json names the same sources. A later RTL change needs a reason from
a report, a review or a failing test, and gets a record here.

What the freeze rests on, from the sign-off groups run on that RTL and the
routed layout of runs/6_route.rst:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 12 runs on the RTL
     - pass, iteration of 512 symbols in 10,318 cycles
   * - coverage
     - 96.5% of lines, 91.5% of branches
   * - mutants
     - pass, with five survivors listed in the README
   * - equivalence and structure of the netlists
     - pass
   * - clock-domain crossings
     - pass, every crossing listed with its scheme
   * - setup and hold, both modes, slow and fast
     - +0.769 ns and +0.042 ns

The outline stays as doc/floorplan.rst derives it from the first synthesis:
1,276.8 by 1,659.84 um, with 56.0% of the core taken by cells and macros at
the floorplan of the frozen netlist.

The misses still open at freeze are all in the layout (clock skew at the slow
corner, the ends of four scan chains) and are listed in signoff/pending.

Since the freeze
----------------

No file under rtl/ has changed. The layout misses above were mended in the
layout stages (runs/7_chain_ends_and_skew.rst), and the whole sign-off of
that layout passed with nothing pending (runs/10_signoff_pass.rst). The
testbench gained runs that catch two more mutants, without any RTL change.

The clock tree was then rebuilt without slow edges, again in the layout
stages only, with the LLR memory's input registers fixed at its pins and a
clock-path transition limit in both mode constraints
(runs/11_clock_tree.rst). The RTL stayed unchanged.
