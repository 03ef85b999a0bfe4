Run 9: legalizing the tree and trimming its leaves
==================================================

Run 9 took run 8's placement and built the tree again with two changes to the clock stage. The run was stopped in the
timing repair at global route, when it and run 8 together came near the machine's memory, and the machine was later
replaced, so its databases were lost. Run 10 built the same stage again from the same committed inputs, and its tree
stage printed exactly the figures that run 9 had printed (skew, trim actions, hold buffers and slack), so the lines
below are run 10's.

Legalization after the tree
---------------------------

In run 8 the builder's clock gates and buffers sat over macros until the timing repair legalized them, up to 13 um
from their clusters, which raised the skew from 87 to 105 ps (run 8). The stage now runs ``detailed_placement``
directly after ``clock_tree_synthesis``, so that the latencies are measured and trimmed on legal sites::

    total displacement       2861.9 u
    max displacement           18.6 u

Skew trim
---------

After legalization the latest sinks were lockup latches and flops on five leaves of the register tree in the east
(``clkbuf_3_7_0_clk_regs``) and the branches of two clock gates, 40 to 58 ps after the registers' mean at SS. The
earliest were the leaves of the lane gates, up to 99 ps before the latest sink. The trim moves each late leaf's buffer
one level up the tree, or upsizes the clock gate above it (ICGx1 to ICGx3), and then adds a BUFx12f ahead of the sinks
of each leaf that starts more than 75 ps before the latest. It took 18 actions::

    Skew trim: clknet_leaf_32_clk_regs at 436.4 ps, input moved above clkbuf_3_7_0_clk_regs
    Skew trim: clknet_1_1__leaf_u_mbist.counter_clk at 422.0 ps, u_mbist.u_counter_gate.u_icg upsized
    Skew trim: clknet_1_0__leaf__39109_ at 331.2 ps, 99.2 ps before the latest, buffer added
    Skew trim: skew_trim_7 at 350.2 ps, 80.2 ps before the latest, buffer added

After timing repair the stage measured::

    slow clk registers 8286 mean latency 377.9 ps skew 74.9 ps
    fast clk registers 8286 mean latency 217.9 ps skew 56.5 ps
    Hold buffers 305.3 um2, 4.47% of 6825.2 um2 of cells

============================= ============ ============
After the tree stage          Run 8        Runs 9, 10
============================= ============ ============
Skew over the flops, SS       105.2 ps     74.9 ps
Skew over the flops, FF       83.9 ps      56.5 ps
Setup slack, SS               +11.3 ps     +14.4 ps
Hold slack, FF                +3.5 ps      +5.8 ps
Hold buffers, of cell area    4.90%        4.47%
============================= ============ ============

The macros' clock pins are not clocked early as the plan intends (-60 ps). They come from -41.1 ps
(``u_store.u_pair_lo``) to +52.6 ps (lane 0's lower context file) of the registers' mean at SS, and setup and hold
after the tree were met with them there.

Global route
------------

Run 9 read -74.6 ps of setup at global route, against -37.6 ps in run 8, before repair. It was stopped there.
