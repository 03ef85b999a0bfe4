Lane count from the first synthesis
===================================

The first full-size synthesis ran on the complete RTL with ``NUM_LANES`` = 2 (flow run 4, ORFS synthesis at the WC corner with clock gates and scan-capable flops). The flat netlist had 42,638 cells, of which 6,973 flops, 76 clock gates and 4,844 synthesis buffers, and 13,528 um2 of area including 8,146 um2 of macros.

A second, hierarchical mapping of the same RTL gave the share of each unit. It counts 54,385 cells in all, since hierarchy stops cross-boundary optimization, so it serves for proportions only.

================== ======= =====
Unit               Cells   Flops
================== ======= =====
each lane          17,300  1,989
node store         6,710   1,020
segment merge      5,992   1,141
builder            3,107   613
front end          1,771   393
every other unit   < 800   
================== ======= =====

Scaled to the flat count, a lane is about 13,000 cells. One lane would give about 29,600 cells and three about 55,600. Two lanes come nearest to the planned 48,000 (5,400 under, against 7,600 over), and three would also saturate ``seg_out`` (review row R11). ``NUM_LANES`` stays at 2, which gives the ten macros of the plan.
