Run 8: chains on legal sites, and the tree's own legalization
=============================================================

Run 8 started from run 6's synthesis with the new stitch, which now orders the chains on the legalized placement and
lets stripes trade cells at the channels (see "Long scan links" in the skew study). It used the clock stage with
clusters of 10 um. Routing reached the second pass of detailed routing when the machine was stopped, and its
databases were lost with it, so the figures below are those that the run printed before then. The log lines of this run
are lost too. Run 10 repeats its placement from the same inputs.

Placement and scan
------------------

The stitch used to run on the global placement, before legalization. Legalization then moved flops by up to a few
microns and the links were measured afterwards. The stitch now runs after ``detailed_placement``, trades cells at the
top of a channel to the stripe that owns the channel, gives a stripe over a south macro two cells near its scan_in pin
from its neighbour (within 36 um), and starts each leg of a stripe at the end of the band that is nearer.

================================ ========= =========
Placed                           Run 6     Run 8
================================ ========= =========
Flops per chain                  430 - 431 430 - 431
Longest link between cells       74.7 um   37.8 um
Links over 40 um                 5         0
Lockup latches                   1,403     1,393
================================ ========= =========

Clock tree
----------

The tree with clusters of 10 um gave 105.2 ps of skew over the flops at SS and 83.9 ps at FF, against 88.1 ps for the
same setting in the skew study. The difference is legalization. The builder places its buffers and moves clock gates
next to their clusters, some of them over macros (``_74649_`` among them), and the timing repair after the tree then
legalized them up to 13 um away from their sinks. Measured on the tree before and after that legalization, the skew
rose from 87 to 105 ps. The clock stage now legalizes directly after the tree and trims the late leaves before repair
(run 9).

Hold repair after the tree added buffers worth 4.90% of the cell area. Setup slack after the tree was +11.3 ps and
hold slack +3.5 ps.

Routing
-------

Global routing had no overflow, with M2 the most used layer at 37.6%. Setup was -37.6 ps at global route and +6.3 ps
after repair, and hold +7.75 ps. Detailed routing reached 7,048 markers in its second pass, at about 21 GB of memory,
when the run was lost.

What failed or was not run
--------------------------

- The run reached neither the end of detailed routing nor the ECO, the GDS or sign-off.
- A second routing run beside this one (run 9) pushed the machine near its 47 GB, so only one run now routes at a
  time.
