Detailed route and sign-off timing
==================================

The placed design went through the clock tree (run 5) and the new route stage
(``make route``): filler, global and detailed route, extraction, and a routed
repair that reroutes and extracts again. The router ended with no violations
and no antenna violations, on 2.41 m of wire (Metal2 0.48, Metal3 0.79,
Metal4 0.57, Metal5 0.56 m; nothing on Metal1 or above Metal5).

We then ran sign-off's timing groups on the routed DEF (``--only
slack,clocks,electrical,sdc,constrained,exceptions``). Two items failed::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        u_feed_port.load_length[5]$_DFFE_PP_/Q 315.8 fF (at most 300)
    fail removal/shift/fast_1p32V_m40C: -0.031755 ns (at least 0),
        core_rst_n to u_core_reset.stage_first$_DFF_PN0_/RESET_B

- The four loads were within the limit in the flow's own extraction, but
  sign-off extracts with the largest RC at the slow corner. Repair now keeps
  20% of every load and slew limit in hand at placement and after the tree,
  and 15% in the routed repair.
- In shift mode the resets had a port delay and so a removal check, which the
  short path from the pin to the first reset synchronizer flop missed at the
  fast corner. The tester holds both resets inactive through shift, so the
  shift constraints now bound them at 32 ns (16 ns of it outside the block)
  with no hold or removal check, as the functional constraints do.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - with margins and the shift reset bound
   * - sign-off setup slack
     - not read
     - +0.769 ns
   * - sign-off hold slack
     - -0.032 ns (shift, fast)
     - +0.042 ns
   * - loads over the limit
     - 4
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells and macros after route
     - 1,200,690 um2
     - 1,205,566 um2 (58.6%)

With both changes the six groups passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

Sign-off's layout groups then passed on the same DEF (``--only
placement,macros,grid,routing,antenna,power,ir``): 58.6% utilization,
30.7 mW from the workload, and a static drop of 0.065% (0.78 mV) with both
rails fed over their 21 TopMetal1 pins. The drop is far under the limit of 3%
because the chip's own grid is not in it yet.

The GDS stage (``make final``) then streamed the routed design, without metal
fill, into ``build/flow/final.gds``. Sign-off's DRC on it (``--only drc``) had
not finished after 65 minutes on one core and 19 GB, and we stopped it. A
second run without the kit's extra rules had not finished after 51 minutes
either, still on one core. No deck count exists yet; the decks need a run of
their own outside this flow's time.

Not run here: LVS, metal fill, and the logic groups. The hold slack of 42 ps at sign-off is thin; the routed
repair aims at 50 ps on the flow's own extraction.
