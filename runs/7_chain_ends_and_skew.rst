Scan chain ends and clock skew
==============================

The routed run 6 missed two of our own checks. Four scan chains ended on
flops without a reset, and the clock skew of core_clk at the slow corner was
over its limit. This run mends both in the layout stages and carries the
design again from the scan stitch to GDS (``make final``).

Scan chain ends
---------------

The last flop of a chain drives ``scan_out`` directly, also in functional
mode. Chains 0, 3, 5 and 7 ended on ``u_interpolator.b_d1[0]``,
``u_covs.rdata[38]``, ``u_detector.expect_q[6]`` and
``u_reg_port.hold_wdata[5]``, none of which has a reset, so the reset check
of the netlist read four unknown scan outputs::

    netlist: unknown control outputs 0, unknown scan outputs 4, unknown data outputs 0
    netlist: RESET FAIL

The stitch now moves to the end of each chain the last flop whose reset pin
is driven, through buffers, by the reset of its own clock domain (the test
bypass mux behind ``u_core_reset`` or ``u_cfg_reset``), and that is not a
synchronizer's first stage. The chains keep their lengths (688 on six core
chains, 687 and 75) and now end on ``read_pending``, ``burst_take``,
``fetch_word[6]``, ``means_wdata[48]``, ``cycle[3]``, ``pair_due[1]``,
``read_pointer[3]`` and ``u_core_reset_sync.stage_second``.

Clock skew
----------

At the slow corner the memory clock pins came first, at 1.389 to 1.517 ns,
and ``u_llr_store.store_addr[1]``, ``[4]`` and ``[5]`` last, at 2.061 ns.
The 21 registers behind ``u_llr_store.u_store_gate`` lie in three places,
south of ``u_llrs`` (the data), in the covariance channel and in the means
channel (the address). The tree builder moved the gate into the covariance
channel and drew its subtree straight across ``u_llrs`` and ``u_covs``.
Metal2 and Metal4 cannot cross a memory, so the router took those nets round
the memories, and the last leaves of the subtree saw 281 ps edges. The
builder itself had reported only 310 ps of skew.

Two things were at fault. The builder held the memories well ahead of the
registers, so the skew window opened 175 ps before the first flop, and the
routed detours then spread the flops over another 0.5 ns. The clock tree
stage now does three things:

- The memory clock pins are taken off the clock before the tree is built.
  Without them the builder balanced the registers to 85 ps at placement.
- After the tree, each memory gets its own ``sg13g2_buf_8`` beside its clock
  pin, fed from the net of the nearest leaf buffer that has a free fanout and
  no clock gate above it. The memory is then clocked at the time of that
  leaf's registers.
- Every tree buffer whose loads see edges over 0.1 ns in the placement
  estimate is raised one size (50 buffers, mostly the first behind a clock
  gate).

The memories now arrive at 1.425 to 1.674 ns, within the flops' spread. Write
hold is met with delay cells as before: hold repair after the tree added 519
cells (513 with the old tree), and the routed repair 195 (162). The worst
memory write pin keeps the margin that was asked for::

    u_covs.u_macro/A_DIN[21]   required 1.01  actual 1.11  slack 0.10

The read path of the memories still has 1.30 ns to spare
(``u_means.rdata[29]``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - this run
   * - chains ending on a flop without a reset
     - 4 of 8
     - 0
   * - ``make reset-check`` on the placed and the final netlist
     - fail, 4 unknown scan outputs
     - pass
   * - ``make scan-check`` on the placed and the final netlist
     - pass
     - pass
   * - core_clk arrival at slow (ns)
     - 1.389 to 2.061
     - 1.375 to 1.737
   * - core_clk skew at slow, typical, fast (ns)
     - 0.673, 0.477, 0.371
     - 0.362, 0.308, 0.265
   * - insertion delay at slow (ns)
     - 2.061
     - 1.737
   * - tree pins over 150 ps at slow, typical, fast
     - 46, 8, 8
     - 11, 7, 6
   * - worst tree slew at slow (ps)
     - 320
     - 267
   * - worst clock-pin slew at slow, typical (ps)
     - 137, 120
     - 119, 97
   * - sign-off setup and hold slack (ns)
     - +0.769, +0.042
     - +0.701, +0.064
   * - cells and macros after route (um2)
     - 1,205,566
     - 1,205,881

The worst tree slew is now at ``clkbuf_2_0__f__00455_/A``, inside the
subtree of ``u_store_gate``, which still crosses the two memories. It is
reported only, since no SDC sets a clock-path transition limit, and every
clock pin stays under 150 ps.

Sign-off's timing groups (``--only
slack,clocks,electrical,sdc,constrained,exceptions``) and layout groups
(``--only placement,macros,grid,routing,antenna,power,ir,equiv,structure,crossings``)
were run on the new final DEF. The router ended with no violations and no
antenna violations.

Not run: DRC and LVS, the logic groups of sign-off (bench, gatesim,
coverage, mutants) on the new netlist, and a whole sign-off run. The
placement picture (``place.png``) and the congestion picture are renewed from
this run.
