Run 6: the first routing
=========================================

Run 6 started from synthesis again, because the RTL had changed since run 5 (the ray front end's ready flop and the
``test_mode`` output of ``test_ctrl``). Synthesis gave 42,541 cells. It is the first run that was routed.

Placement and scan
------------------

Placement was as in run 5, with the test_mode synchronizer now kept off the chains::

    Scan flops swapped in: 6889
    Lockup latches: 1403
    Design area 14525 um^2 57% utilization.
    Scan chains: 16, flops per chain 430 to 431, longest link between cells 74.7 um

Four links between cells are over 40 um (40.5, 41.7, 56.0 and 74.7 um), as are the first link of chain 4 from its
scan_in pin (48.9 um). All of them cross from the south band to the top of a channel in a stripe that has no cells
in the channel's lower part.

Clock tree
----------

Three attempts at hanging the macros on the register tree failed before the one that was kept:

- Reading each trial's arrival without updating the timer found no clock arrival at the macro pin
  (``key "clk" not known in dictionary``). The timer is now updated before the pin is read.
- The best trial net for a register file was a leaf of its lane's gated clock (``clknet_3_1__leaf_gen_lane[0].u_lane.gclk``),
  which would have stopped the macro's clock with the lane's. We stopped the run, and only nets that no clock gate
  drives are candidates now.
- Trying ten nets a macro took 2.5 minutes a macro and still missed the target by 34 to 65 ps. We stopped it.

The kept method places a BUFx4f of the macro's own at the driver of the chosen net. It reached offsets from -25 to
+44 ps at SS and -13 to +48 ps at FF, against the planned -60 ps::

    slow clk registers 8296 mean latency 411.5 ps skew 130.5 ps
    fast clk registers 8296 mean latency 241.0 ps skew 94.3 ps
    slow u_store.u_bank0.u_macro/clk -25.3 ps from the register mean
    slow gen_lane\[1\].u_lane.u_ctx_hi.u_macro/wclk 43.9 ps from the register mean

The skew misses the 80 ps target at both corners. Two trees built on the same placement, one with clusters of 10
within 20 um and one with BUFx4 and BUFx8 added to the buffer list, gave 123 and 117 ps at SS before timing repair,
so the spread does not come from those settings.

With the delay cells freed and a 10 ps margin, hold repair after the tree took 4,344 cells::

    [INFO RSZ-0032] Inserted 4344 hold buffers.
    Hold buffers 316.7 um2, 4.64% of 6832.1 um2 of cells

Routing
-------

Global routing removed its overflow in seven extra iterations, with the most used layer at 38% (M2). Setup at global
route was -78.7 ps and was repaired to +1.8 ps, and 911 more hold buffers followed.

Detailed routing took about 70 minutes on 8 threads. It started from 20,927 markers after the first pass, most of
them end-of-line keep-outs and shorts on M2, and fell quickly once the passes worked on the marked tiles only::

    [INFO DRT-0199]   Number of violations = 20927.
    [INFO DRT-0199]   Number of violations = 3766.
    [INFO DRT-0199]   Number of violations = 2788.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 1.

One marker stayed through the stubborn-tile passes up to the router's 64th pass, with 431,427 um of wire and
599,054 vias. The technology LEF states no antenna rules, so check_antennas has nothing to judge and no diode was
inserted.

The stage then stopped in fill, before it wrote its database::

    [ERROR DPL-0050] No fillers found for RVTN.

The rows carry the implant of the threshold of the cells on them, and only LVT fillers were given. The routed design
was lost with the session. Fill now gets the fillers of all three thresholds, and the routed database is written
before fill (5_2_route.odb), so a failure there costs no routing. Run 7 repeats routing with that fix.

ECO
---

The ECO stage reads its own extraction of the routed database. Before repair it moves every lockup latch onto the
clock net of the flop that launches into it, and adds a latch where two ungated neighbours hang from different
branches of the built tree. On the tree of this run that was one latch moved and one added. It then repairs slew,
setup and hold (5 ps margin), legalizes only the new and resized cells, and reroutes the nets that they touch.

This run did not reach the ECO stage.

Sign-off
--------

This run did not reach a GDS, so the full sign-off run did not start. The crossings were run once, on the tree stage's database, and pass with the
five entries in the configuration (two of them, the capture-mode reset and the TAP reset, are taken on their reason).
