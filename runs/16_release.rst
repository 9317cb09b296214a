Release 1.0.1
=============

Sign-off command: ``signoff 1.6d``.

Release 1.0.1 is commit ``11f0696``: release 1.0's RTL, netlist and layout,
with the final netlist's equivalence proof added to the own checks of
``make signoff`` (doc/checks.rst, Equivalence of the final netlist). It
answers the clean rerun of release 1.0 that failed the rtl check
(runs/15_rtl_check.rst).

The release run
---------------

Commit ``11f0696`` was cloned into a fresh folder beside the lock with an
empty build/, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
rebuilt synthesis, every layout stage and the GDS, ran the whole sign-off
with the release bars (nothing may be open), compared the main figures with
runs/signoff.csv, and ran the own checks. It started at 21:42 and ended after
2 h 02 min, with at most 29.8 GB in use on the machine (sampled every 5 s). A
first start a few minutes earlier, with ``--release --record`` together, was
refused by the command at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``); it was stopped,
and the clone and its build/ were made again from nothing before this run.

The netlist and layout are release 1.0's, byte for byte: synthesized netlist
``b9d67521...``, final DEF ``82668b5e...``, final GDS ``9757bc44...``
(SHA-256, from the report's inputs).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  slack        39 of 39 items passed, 525 s
    PASS  clocks       16 of 16 items passed, 589 s
    PASS  macros       15 of 15 items passed, 1924 s
    PASS  gatesim      24 of 24 items passed, 1928 s
    PASS  power        4 of 4 items passed, 1930 s
    PASS  routing      6 of 6 items passed, 6378 s
    PASS  ir           2 of 2 items passed, 6427 s
    PASS  lvs          12 of 12 items passed, 6547 s
    PASS  drc          3 of 3 items passed, 6560 s
    PASS  mutants      2 of 2 items passed, 6581 s
    PASS  rtl          7 of 7 items passed, 6673 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 246 of 15959 compare points rest on 20000 random cycles (u_detector.error_phase[0], u_detector.error_phase[10], u_detector.error_phase[11] and 243 more)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS suleja_cas: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed too (design, size, structure, antenna, grid,
placement, crossings, equiv, parasitics, electrical, corners, coverage,
exceptions, constrained, sdc). The rtl group's items: 81 of 81 outputs,
4,660 of 4,906 registers' next states, 4,874 of 4,874 clocks and resets and
1,224 of 1,224 macro inputs proved, and 0 differences in 64 random runs.

The own checks then all passed, and each broken-input copy failed as it
must::

    PASS  scan-check              PASS  scan-check-fault
    PASS  reset-check             PASS  reset-check-fault
    PASS  topmetal2-check         PASS  topmetal2-check-fault
    PASS  check-floorplan         PASS  clock-check
    PASS  clock-check-fault       PASS  views-check
    PASS  views-check-fault       PASS  lef-check
    PASS  lef-check-fault         PASS  netlist-bench
    PASS  netlist-bench-fault     PASS  equivalence-final
    PASS  equivalence-final-fault
    own checks: 0 failed outside signoff/pending
    signoff: sign-off verdict PASS
    signoff: no failure outside signoff/pending

``equivalence-final`` ended ``Verdict: EQUIVALENT`` with the RTL free to
power up in any state, the five memories compared at their pins and the
73,619 filler, decap and antenna cells dropped; its fault copy ended
``Verdict: NOT-EQUIVALENT``. ``views-check`` found every port arc of the six
models within 0.120% of the layout's own timing (func and shift, fast,
``reg_rdata[14]``).

Figures
-------

The record check compared the main figures with runs/signoff.csv (run 12)
and all 17 agree:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +0.265 ns (0.26455, func, slow)
   * - hold slack
     - +0.078 ns (fast)
   * - power, typical, workload
     - 30.15 mW
   * - IR drop
     - 0.043% (VDD), 0.032% (VSS)
   * - cells
     - 37,576 synthesized, 36,520 without buffers and ties, 43,204 placed
   * - DRC, main rules of the kit's deck
     - 0 markers in 590 rules
   * - LVS
     - clean
   * - coverage
     - 97.3% of lines, 92.3% of branches
   * - mutants
     - 29 of 30, 18 of 20 control
   * - bench
     - 12 runs pass, iteration 10,318 cycles

The repeat
----------

In the same clone, right after the release run, ``signoff run
signoff/suleja_cas.toml --only rtl`` ran twice beside each other, each with
its own ``--out``, with ``--seed 7`` and ``--seed 8``: both passed, in 337 s
and 320 s, with the model of the release run (4,660 of 4,906 registers
proved, 246 of 15,959 points on random runs) and 0 differences in 64 random
runs each.

Then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran the whole
sign-off once more in the same clone, every stage up to date. It started at
23:44 and ended after 1 h 50 min, with at most 29.3 GB in use, in SIGNOFF PASS
with every own check passing and every fault run failing as it must::

    PASS  gatesim      24 of 24 items passed, 1755 s
    PASS  power        4 of 4 items passed, 5857 s
    PASS  routing      6 of 6 items passed, 5868 s
    PASS  ir           2 of 2 items passed, 5954 s
    PASS  lvs          12 of 12 items passed, 6029 s
    PASS  drc          3 of 3 items passed, 6036 s
    PASS  rtl          7 of 7 items passed, 6246 s
            note: not a full proof: 247 of 15998 compare points rest on 20000 random cycles (u_detector.error_phase[0], u_detector.error_phase[10], u_detector.error_phase[11] and 244 more)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS suleja_cas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 0 failed outside signoff/pending
    signoff: no failure outside signoff/pending

The 15 figures it wrote to runs/signoff.csv are the ones already there, so
the file is unchanged. Its rtl group passed on yet another compare model:
4,698 of 4,945 registers proved, 247 of 15,998 points on random runs (two
bits of ``u_interpolator.window_base`` and one smoother runner register
among them), and 0 differences. Its folder shows at least seven more short proof
rounds than the release run's before the last one (runs/15_rtl_check.rst).
