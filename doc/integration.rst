Integration notes
=================

Rhea-ESS is delivered as one hardened block with its GDS, LEF abstract, Liberty timing models for the slow, typical and fast corners, the final netlist, SPEF and the SDC of each mode. The block has one supply pair (VDD, VSS), fed from the chip's bump mesh on M9 and M8.

Connection
----------

- ``clk`` and ``rst_n`` enter at the south centre. ``clk`` must come from the chip's clock tree with the insertion delay given in the Liberty model. ``rst_n`` may be asynchronous. Hold it low for at least four ``clk`` cycles.
- The voxel input and the ray input are on the west edge and are budgeted at 590 ps and 470 ps of the 1.176 ns period outside the block. The voxel output and the segment output are on the east edge and are budgeted at 530 ps and 470 ps outside. ``ray_in_ready`` and ``seg_out_ready`` have the budget of their interface.
- The TAP pins join the chip's boundary-scan chain. ``tdo`` changes on the falling edge of ``tck`` and ``tdo_en`` marks when it drives. TAP pins are budgeted at 8 ns against ``tck``.
- Scan pins are on the south edge, one ``scan_in``/``scan_out`` pair per 12.5 um, and are budgeted at 4 ns of the 10 ns shift period on each side.

Scan test
---------

1. Reset the TAP (``trst_n`` low, or five ``tck`` cycles with ``tms`` high), load SCAN_MODE and shift a 1 into it. ``test_mode`` is asserted two ``clk`` cycles later.
2. In ``test_mode`` the ``rst_n`` pin drives the reset of every scanned flop directly. Hold it high during shift and capture unless the pattern tests the reset.
3. Shift with ``scan_en`` high at up to 100 MHz, 16 chains in parallel. ``scan_en`` also enables every clock gate. The chains invert, since the kit's scan flop has only an inverted output. The chain order and the inversions are in the scan report of the build.
4. Capture with ``scan_en`` low and one or two ``clk`` pulses at 1.176 ns.
5. Leave ``test_mode`` by loading SCAN_MODE with 0, then reset the block with ``rst_n``.

The TAP, the two stages of the reset synchronizer and the ``test_mode`` synchronizer are not on the chains.

Memory test
-----------

1. Load MBIST_CTRL and shift a 1 into it. The block stops accepting ray packets, waits for its lanes to drain, and runs March C- over all macros, about 5,200 ``clk`` cycles.
2. Poll MBIST_STATUS until bit 0 (done) or bit 1 (aborted) is set. Bits 3 and up give a fail bit for each macro, in the order of the interface document.
3. The run clears every volume slot and the rendered volume. Send a new volume and a swap before rays are traced again.

An aborted run means that ``rst_n`` cut the result transfer. Run it again.
