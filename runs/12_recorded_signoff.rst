Whole sign-off of the run 11 layout, recorded
=============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at commit
``1467216`` took the layout of run 11 as it stood (every stage up to date),
ran the whole sign-off in both modes at the slow, typical and fast corners,
and wrote its 15 main figures to runs/signoff.csv. It ended in SIGNOFF PASS
with nothing pending. The command took 7,005 s, and with the own checks the
run took 2 h 02 min and 31.2 GB at most::

    PASS  slack        39 of 39 items passed, 628 s
    PASS  clocks       16 of 16 items passed, 1711 s
    PASS  gatesim      24 of 24 items passed, 6291 s
    PASS  power        4 of 4 items passed, 6642 s
    PASS  ir           2 of 2 items passed, 6701 s
    PASS  lvs          12 of 12 items passed, 6795 s
    PASS  drc          3 of 3 items passed, 6805 s
    PASS  mutants      2 of 2 items passed, 6836 s
    PASS  rtl          7 of 7 items passed, 7005 s
    SIGNOFF PASS suleja_cas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after the command all passed, and
each broken-input copy failed as it must, among them the clock check with
the lowered limit, the LEF check's three copies and the netlist bench with
its core held in reset::

    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict PASS
    signoff: no failure outside signoff/pending

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (layout of run 7)
     - this run (layout of run 11)
   * - setup slack (func, slow)
     - +0.701 ns
     - +0.265 ns
   * - hold slack (fast)
     - +0.064 ns
     - +0.078 ns
   * - power, typical, workload
     - 30.43 mW
     - 30.15 mW
   * - IR drop, VDD
     - 0.030%
     - 0.043% (0.514 mV)
   * - cells: synthesized, without buffers and ties, placed
     - 37,576, 36,520, 43,401
     - 37,576, 36,520, 43,204
   * - cell area
     - 674,006 um2
     - 671,382 um2
   * - wire length
     - 2,418,610 um
     - 2,528,919 um
   * - DRC, main rules of the kit's deck
     - 0 markers in 590 rules
     - 0 markers in 590 rules
   * - LVS
     - clean, 116,938 instances, 43,768 nets
     - clean, 116,828 instances, 43,571 nets, 184 ports
   * - coverage, lines and branches
     - 97.3%, 92.3%
     - 97.3%, 92.3%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Wire length grew by 4.6%, from the channel taps' branches and the LLR
store's registers moved south. The setup slack is the path of run 11
(``u_engine.u_runner.g_register[18]`` to ``u_interpolator.input_window``).
The kit's extra DRC rules are not part of this run (``extra_rules =
false``); runs/13_extra_drc.rst has the kit's deck run outside it.
