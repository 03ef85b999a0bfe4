Run 5: scan chains and the first clock tree
===========================================

Run 5 was the first run past placement. It stitched the scan chains after global placement and built the clock trees.
The placed database was clean, and the tree stage showed three things to change before routing.

Scan chains
-----------

The 6,890 scan flops were split west to east into 16 stripes of equal count and ordered within each stripe. We tried
three orders on the globally placed database before the run:

================================================ ============== ============ ===============
Order                                            Lockup latches Longest link Links over 40 um
================================================ ============== ============ ===============
west half up, east half down, 2.16 um bands      2,569          53.3 um      8
one sweep of the core, cut into 16 stretches     2,549          100.2 um     many
alternate cells up and down, grouped by clock,   1,480          46.3 um      8
4.32 um bands
================================================ ============== ============ ===============

The first order failed where a band held one cell, since every such cell went up and the way down then jumped from
the top of a channel to the south band. The sweep ran into the register files on the south edge and left long gaps.
The third order was kept. The flow reported after detailed placement::

    Scan cells: 6890 in 16 chains
    Lockup latches: 1478
    Scan chains: 16, flops per chain 430 to 431, longest link between cells 59.2 um

The links that stay over 40 um cross from the south band to a channel where a stripe holds cells only at the top of
the channel. They are inherent to cutting the core into stripes by x, and need cells to be traded between
neighbouring stripes.

Placement went from +158 ps to +102 ps of setup slack with the chains stitched (all modes in one SDC, SS), because
every SI pin is now a timed endpoint and repair_design buffered the longer links.

Clock tree
----------

The tree builder ran with a BUFx16f root, BUFx12f buffers and the M5 wire setting. The report of the tree stage::

    slow clk registers 8372 mean latency 404.1 ps skew 120.9 ps
    fast clk registers 8372 mean latency 236.3 ps skew 91.1 ps
    slow u_store.u_bank3.u_macro/clk 57.3 ps from the register mean
    slow gen_lane\[0\].u_lane.u_ctx_lo.u_macro/wclk -39.0 ps from the register mean
    [INFO RSZ-0046] Found 7248 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9547 hold buffers.

- Hold. Almost every SI pin missed hold at FF by 30 to 60 ps with the 20 ps margin, and BUFx2 buffers (the kit's
  delay cells are barred by the don't-use list) took 9,547 cells, 696 um2 or about 10% of the cell area against the 8% allowed.
  We freed the HB delay cells for hold repair only and cut the margin to 10 ps. To cover the macros' early FF derate,
  which one session can't set per corner, hold is now repaired with the FF sign-off's 0.72 on both corners.
- Macro clocks. Hanging each macro directly on the tree net whose driver promised 60 ps ahead gave offsets from
  -40 to +57 ps, since a macro pin on a leaf net far from its driver sees much more wire than the estimate allowed.
- Skew. 121 ps at SS against the 80 ps target.

The stage stopped on ``report_tns -max`` (STA-0562) after writing its database, so the run went no further.

========================= ========== ============
Figure                    Run 4      Run 5
========================= ========== ============
Placed setup slack (SS)   +158 ps    +102 ps
Placed hold slack (SS)    +16 ps     +16 ps
Setup after the tree      not built  +13.9 ps
Hold buffers              none       9,547 (BUFx2)
Clock skew, SS / FF       not built  121 / 91 ps
========================= ========== ============
