Clock skew and long scan links after run 6
==========================================

Run 6's tree had 130.5 ps of skew over the flops and lockup latches at SS (94.3 ps at FF), against the 80 ps target. We measured the latency of every clock sink on a copy of its tree database, with the same measure as the flow's clock report (mean 411.5 ps and skew 130.5 / 94.3 ps reproduced), and ran the tree builder alone on copies of the placed database.

Latency by branch at SS
-----------------------

========================== ===== ======================== ============
Branch                     Sinks SS min / mean / max (ps) FF mean (ps)
========================== ===== ======================== ============
ungated flops              939   403.9 / 430.6 / 460.5    254.3
``gen_lane[0]`` gated      1,815 365.7 / 377.1 / 386.7    223.5
``gen_lane[1]`` gated      1,815 395.6 / 404.8 / 420.0    233.6
the other 73 clock gates   2,324 355.4 / 423.5 / 478.2    246.4
lockup latches             1,403 350.9 / 432.0 / 481.4    255.2
========================== ===== ======================== ============

Cause
-----

The tree builder puts all 76 clock-gate clock pins on its macro tree, apart from the register tree, and clusters them four to a leaf within 168 um::

    [INFO CTS-0011]  Clock net "clk" for macros has 76 sinks.

Gates far apart then share one arrival (216 to 373 ps at their clock pins), though the branches below them are much alike, and the register tree is pushed out by nine delay buffers to match. The average of the gates' branches spreads over 110 ps. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and did nothing.

Trials
------

The tree builder alone on the placed database, macro clock pins disconnected as the flow does, before timing repair:

=============================================================== ================== ==================
Setting                                                         SS skew, all/flops FF skew, all/flops
=============================================================== ================== ==================
flow's own                                                      130.0 / 115.0 ps   91.6 / 78.0 ps
``-macro_clustering_size 1``                                    crashed            crashed (signal 11)
``-macro_clustering_size 2 -macro_clustering_max_diameter 20``  96.4 / 75.1 ps     76.5 / 63.5 ps
``-macro_clustering_max_diameter 10``                           88.1 / 68.7 ps     73.0 / 60.0 ps
=============================================================== ================== ==================

The clock stage now uses ``-macro_clustering_max_diameter 10`` and drops ``-balance_levels``. The latest sinks are then lockup latches on east-side register leaves. Two further steps were not tried: about 20 ps of delay on the lane gates' clock pins after the tree, and smaller clusters on the east register leaves. This change was made after run 7 had started, so run 7 still uses the old tree settings.

Long scan links
---------------

The stitch cuts its 16 stripes by x alone, so a cut can fall inside a channel between macros or over a register file on the south edge. Chain 8 holds 13 cells at the top of the pair-B0 channel and chain 11 three at the top of the B1-B2 channel. Each climbs to them and back, which gives the links of 40.5, 56.0, 74.7 and 41.7 um. Chain 4 lies wholly over lane 0's low register file, with its pins under the other one, which gives 48.9 um from scan_in and 48.1 um to scan_out. A replay of the ordering in which a stripe that holds under a quarter of a channel's cells trades them with its neighbour, and a stripe with no cell near its scan_in pin takes two from the next stripe, removed every link over 40 um but one of 40.9 um, with 430 to 431 flops a chain. That change has not been written into the stitch yet.
