Capture registers at the memory pins
====================================

The architecture puts every read output of a memory straight into a capture
register at the macro's pins. After the placement of run 2 the placer had left
the capture registers of ``u_means`` up to tens of microns from the pins, and
timing repair had put two buffers on each such net::

    6.78  6.78 ^ u_means.u_macro/A_DOUT[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.22  7.00 ^ max_cap6301/X (sg13g2_buf_1)
    0.35  7.36 ^ rebuffer1808/X (sg13g2_buf_2)
    0.02  7.38 ^ u_means.rdata[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          0.64   slack (MET)

Global placement now first fixes each register that a memory's A_DOUT pin
drives in the two rows next to the pin edge, in pin order, and marks the net
between them so that no buffer goes onto it. Of the 272 read bits, 264 reach a
register; the other eight are unused LLR store bits.

Both runs below use the same netlist (37,233 cells) and stop at global route,
with ideal clocks at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - placer's choice
     - fixed at the pins
   * - worst memory read slack
     - +0.77 ns
     - +1.34 ns
   * - setup WNS after legal placement
     - +0.46 ns
     - +0.50 ns
   * - setup WNS at global route
     - +0.74 ns
     - +0.66 ns
   * - overflow (Metal2, 3, 4, 5)
     - 619 (111, 384, 15, 109)
     - 566 (55, 388, 15, 108)
   * - wire length
     - 3.03 m
     - 3.11 m

A read path is now the macro and a wire of a few microns::

    6.76  6.76 ^ u_means.u_macro/A_DOUT[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.00  6.76 ^ u_means.rdata[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          1.34   slack (MET)

The 512-word macros take 6.76 ns from clock to data here with the 5% derate,
close to the plan's 6.80 ns, and the 1.34 ns that is left will carry the clock
skew between the macro clock pin and its capture registers.

Write hold
----------

With ideal clocks, 271 of the 315 data and address pins of the five macros miss
hold, as the design review foresaw (DR-9). The worst are the data pins::

    u_covs.u_macro/A_DIN[55]   required 0.99  actual 0.30  slack -0.69
    u_means.u_macro/A_ADDR[4]  required 0.81  actual 0.43  slack -0.38

These need the delay cells of the hold repair after the clock tree, at both
corners; they are placed in the channels, which have room for them. The full
list is ``build/flow/memory_hold.rpt`` after ``make groute``.

Not run: clock tree, hold repair, detailed routing and the fast corner.
