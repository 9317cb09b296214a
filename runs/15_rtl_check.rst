The rtl check on the release 1.0 netlist
=======================================

Sign-off command: ``signoff 1.6d`` in every run of this record. Records up to
run 14 do not name the command's version.

What failed
-----------

A fresh clone of commit ``fd6ab00`` (release 1.0, ``c1b3b59``, with
documentation changes only) with an empty build/ ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``. It rebuilt
synthesis (netlist SHA-256 ``b9d67521...``), every layout stage and a final
DEF and GDS byte-identical to release 1.0 (``82668b5e...``, ``9757bc44...``).
Every group but one passed, every own check passed, and the run took
2 h 22 min and 31.2 GB at most. It ended::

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

The other items of the group passed: 81 of 81 outputs, 4,579 of 4,830
registers' next states, and every clock, reset and macro input. The output
folder of that run was not kept, so what follows works from these lines, from
runs of the check alone on the same netlist, and from a trace of the RTL.

The check alone on the same netlist
-----------------------------------

``signoff run signoff/suleja_cas.toml --only rtl`` with its own ``--out``, on
the netlist and RTL of the failing run (the same files, byte for byte):

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - registers proved
     - compare points resting on random runs
     - differences in 64 random runs
   * - default
     - pass, 346 s
     - 4,660 of 4,906
     - 246 of 15,959
     - 0
   * - ``--seed`` 2, 3, 4 and 5, the four beside each other
     - pass, 325 to 331 s each
     - 4,660 of 4,906
     - 246 of 15,959
     - 0 in each
   * - ``--seed`` 7 and 8, beside each other, in the clone of release
       1.0.1 (runs/16_release.rst)
     - pass, 337 s and 320 s
     - 4,660 of 4,906
     - 246 of 15,959
     - 0 in each
   * - default, within the whole release run of 1.0.1
     - pass, at 6,673 s
     - 4,660 of 4,906
     - 246 of 15,959
     - 0
   * - default, within the recorded whole run after it (runs/16_release.rst)
     - pass, at 6,246 s
     - 4,698 of 4,945
     - 247 of 15,998
     - 0

Every run of the check alone built the same compare model, and none of
these runs found a difference in 576 random runs. The whole runs did not all
build the same model: the recorded whole run built a larger one (15,998
points, the figure of run 9 too), and the failing whole run a smaller one. Its
15,743 points are its registers, the 81 outputs, one clock and one reset point
for each netlist register and the 1,224 macro inputs: 15,743 = 4,830 + 81 +
2 x 4,804 + 1,224, against 15,959 = 4,906 + 81 + 2 x 4,874 + 1,224 in every
run above. On the same two designs, the whole run therefore compared 76
registers and 70 netlist flops fewer, and left five more points undecided
(``u_interpolator.window_base``, two ALU ``term`` registers and two smoother
runner registers among them). The random runs that found the differences were
run on that smaller model.

The check's time in a whole run differs from its time alone. In the whole
release run of 1.0.1 its folder shows three short proof rounds on a 125 KB
model between 12 and 24 minutes into the run, then nothing until the lvs
group had ended at 6,547 s, and then the last round on the 196 KB model that
the check alone reaches in its first minutes; the group ended at 6,673 s,
against 320 to 346 s alone. In the recorded whole run after it, on the same
files, the second round came at 28 minutes, and then, from 98 minutes on, at
least eight rounds on models of 121,520 down to 120,826 bytes (the folder was
sampled every 5 s) before the last round on a 161 KB model, where the release
run had a single round on 125,129 bytes. The rounds that a whole run takes, and so its compare
model, are not the same from run to run; the failing run's group ended at
7,923 s. What makes them differ was not shown.

Where the differing registers get their values
----------------------------------------------

``make operand-trace`` runs the bench's workload run on the RTL in four
states from an unknown start, with a top that watches the operand B register
``b`` of each multiplier lane (tests/xtrace/operand_x_tb.sv)::

    XTRACE lane 0 operand B unknown before core cycle 876 (forward pass 0, kernel cycle 0, stages valid 001): forward half unknown, smoother half known
    XTRACE   selected: forward register 13, unknown
    XTRACE lane 1 operand B unknown before core cycle 876 (forward pass 0, kernel cycle 0, stages valid 001): forward half unknown, smoother half known
    XTRACE   selected: forward register 13, unknown
    XTRACE lane 0 b first unknown in core cycle 877: xxxxxxxxxxxxxxxxxxxxxxxx
    XTRACE lane 1 b first unknown in core cycle 877: xxxxxxxxxxxxxxxxxxxxxxxx
    XTRACE lane 2 operand B unknown before core cycle 882 (forward pass 0, kernel cycle 6, stages valid 001): forward half unknown, smoother half known
    XTRACE   selected: external 7, unknown
    XTRACE lane 2 b first unknown in core cycle 883: 00000000xxxxxxxxxxxxxxxx
    BENCH PASS

In the first kernel pass of a forward pass only stage 0 is valid, yet the
schedule (doc/schedule.rst, Forward pass, MUL_COUNT 3) issues the stage-1
operations too: ``T.k0`` and ``T.k1`` in cycle 0 on lanes 0 and 1, and
``P.position_f`` in cycle 6 on lane 2. They belong to no symbol. Their B
operands are forward register 13, which nothing has written since power-up,
and the phase error register, which takes its first value only when the
first error arrives. The registers have no reset, by design, so ``b`` holds
power-up state in those cycles. The runner writes no register while the
stage is invalid, so the value goes no further: each of the twelve bench runs
passes in four states with ``b`` unknown in those cycles (the first unknown
``b`` falls in core cycles 312 to 877 after reset, 28,802 in the registers
run, and never in reset_cut), and the bench fails on any unknown bit of
``sym_out_data``.

The failing run found lane 0 differing in bits 12 to 15 and lane 2 in bit 15,
in cycles 600 to 916 of its 20,000-cycle runs: the span of cycles in which the
bench's runs start their first forward pass after a reset. The differences
listed are bits of ``b`` alone. Since ``b``'s next state was proved, ``b`` can
differ only a cycle after a register that feeds it differs, and no compared
register was listed as differing before it. The source that differed was
therefore one that the run did not compare: a register left out of its
smaller model, started from a value of its own in each design.
The sources that ``b`` reads in those cycles are exactly such registers:
register-file entries and the error registers, without reset, holding
power-up state.

Can a legal port sequence reach it
----------------------------------

Yes: every forward pass does it, in every burst. On silicon the values in
``b`` in those cycles are whatever the register file held at power-up, and
differ from chip to chip. No output depends on them:

- every bench run passes in four states with those values unknown;
- the sign-off gate-level simulation passes every run from three random
  starts and from all ones on both netlists;
- a full proof, ``make equivalence-final``, finds the final netlist equal to
  the RTL from reset for any input sequence with ``scan_en`` at 0, with the
  RTL in whatever power-up state serves, and all five memories compared at
  their pins: ``Verdict: EQUIVALENT``, in 39 s. Its fault copy, one gate of
  the register port turned from AND to OR, is found different.

Cause
-----

The netlist does not differ from the RTL. The differences of the failing run
lie in the check: its whole run built a compare model with 76 registers fewer
than every run of the same check on the same files, and its random runs then
found ``b`` taking values that the RTL leaves to power-up state. No RTL or
synthesis change follows from it, and the RTL stays frozen at ``b8a7615``.

What was not done: the failing run's compare model could not be inspected,
since its folder was not kept, so the registers it left out are inferred from
the counts and not named. No synthesis or structure change was made to let
the check prove more of the 246 undecided points: every such change moves the
netlist and the layout, which this release keeps.
