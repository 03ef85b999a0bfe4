Unit interfaces
===============

These are the signals between the units of ``rhea_ess``, as the top level connects them. Every ``clk`` flop uses the synchronous, active-high reset ``rst`` from ``test_ctrl``. A "pulse" is high for exactly one cycle. Flat buses put lane *i* at slice *i*.

Reset and test
--------------

============== ============== ====================================================================
Signal         From           Meaning
============== ============== ====================================================================
``rst``        test_ctrl      ``rst_n`` through ``reset_sync`` (asserts and releases two edges after the pin); in ``test_mode`` the inverted ``rst_n`` pin
``test_mode``  test_ctrl      ``test_mode_tck`` through ``sync_2ff``, internal to ``test_ctrl``; static during test
``cg_test_en`` test_ctrl      ``scan_en``, to the test enable of every ``clock_gate``
============== ============== ====================================================================

Voxel path
----------

``vox_ingress`` registers the inputs (stage 1) and keeps the beat and brick counters. ``beat_*`` are stage-1 registers. ``beat_brick_last`` marks the 512th beat of an aligned brick, and ``beat_brick`` holds that brick's number (0 to 4095), counted from ``vox_in_first``. Alignment is internal to the ingress.

``minmax_reducer`` reduces the eight voxels of a beat in stage 2 and folds them into the brick accumulator in stage 3. ``beat_first`` restarts the accumulator. ``brick_done`` is a stage-3 pulse on the last beat of an aligned brick, with ``brick_num``, ``brick_min`` and ``brick_max`` valid with it. ``fold_valid`` and ``fold_first`` are ``beat_valid`` and ``beat_first`` delayed to stage 3, so the builder sees a new volume's first beat after the last brick of the one before.

``vox_pipe`` delays ``beat_valid``, ``beat_first`` and ``beat_data`` to stage 4, the output registers, and registers the sideband from ``brick_done`` beside them. Stage 4 is the port, four cycles after the input pins. Neither the reducer nor the pipe has a reset, since every valid bit they carry comes from the reset ingress.

Builder, slots and swap
-----------------------

``pyramid_builder`` takes ``brick_done``, ``fold_valid`` and ``fold_first`` and builds groups bottom-up. It claims slots, keeps the slot states and the rendered slot, and writes groups through the ``bw_*`` port of ``node_store``.

============================= ===== ===============================================================
Signal                        Width Meaning
============================= ===== ===============================================================
``bw_valid``                  1     write one group this cycle; always wins over lane reads
``bw_pair``                   1     0: L0 bank ``bw_bank``; 1: the L1/L2 pair
``bw_bank``                   2     L0 bank, group number bits 1:0
``bw_addr``                   8     L0: ``{slot, group[8:2]}``; pair: ``{slot, level, index[5:0]}`` (level 0 is L1, 1 is L2)
``bw_data``                   128   the group, child *c* in bits ``16c+15:16c``
``bw_l3_we``                  1     write the L3 group of ``bw_l3_slot`` into the flops of ``node_store``
``bw_l3_slot``                1     slot of the L3 group write
``bw_l3_data``                128   the L3 group
``render_valid``              1     a volume is rendered
``render_slot``               1     its slot
``swap_req``                  1     level from the front end, held until ``swap_done``
``swap_done``                 1     pulse: the swap has taken effect or found nothing
``swap_made``, ``swap_slot``  1     with ``swap_done``: a volume was made rendered, and its slot
``evt_complete``              1     pulse: a volume completed; ``evt_complete_data`` = ``{slot, max, min}``
``evt_skipped``               1     pulse: a volume was skipped or abandoned; ``evt_skip_reason``
``mbist_active``              1     while high: abandon any build, write nothing, free both slots and the rendered volume; afterwards wait for ``vox_in_first``
============================= ===== ===============================================================

The builder owns the swap wait (a building slot, a pending volume, the idle limit). The root of each volume is the builder's own accumulator and is sent in the volume-complete record.

Node store
----------

``node_store`` holds the four ``sram_256x128`` L0 banks, the ``sram_256x64`` pair, the L3 groups of both slots in flops, the bank arbiters and the return crossbar.

A lane's request is registered in the lane at the end of S1, so in S2 ``nreq_valid``, ``nreq_kind`` and ``nreq_group`` come straight from flops. In S2 the store arbitrates each bank (builder write first, then the lanes by rotating priority), loads the winner's address into the wrapper's register, and returns ``nreq_grant`` in the same cycle. A request of kind ``NREQ_L3`` is always granted. The macro samples its register at the end of S3, and in S4 ``nrsp_data`` carries the group to the lane, through the crossbar, straight from the macro outputs (or from the L3 flops of ``render_slot``).

============ ===== ===========================================================
Kind         Code  Word
============ ===== ===========================================================
``NREQ_L3``  0     L3 flops of ``render_slot``
``NREQ_L2``  1     pair, ``{render_slot, 1, 3'b000, group[2:0]}``
``NREQ_L1``  2     pair, ``{render_slot, 0, group[5:0]}``
``NREQ_L0``  3     bank ``group[1:0]``, ``{render_slot, group[8:2]}``
============ ===== ===========================================================

Lanes, front end and merge
--------------------------

``disp_ray`` is the ray descriptor without its kind and reserved bits: ``{tag[15:0], sign[2:0], par[2:0], z.t1, z.t0, y.t1, y.t0, x.t1, x.t0}``, 118 bits, shared by every lane. A lane takes it when its ``disp_valid`` and ``disp_ready`` are both high.

``cfg_low``, ``cfg_high`` (interval *k* in bits ``8k+7:8k``) and ``cfg_enable`` are the opacity intervals. They change only while every lane is idle.

A lane pushes a record with ``seg_push`` and ``seg_data`` in S6, and only while its ``seg_full`` is low, where ``seg_full`` comes from a flop of ``seg_merge``. ``lane_idle`` is high when the lane holds no ray and has none in its pipeline, including one accepted in the previous cycle.

``seg_merge`` holds one FIFO per lane, one volume-complete and one volume-skipped holding register, and the port register. ``merge_empty`` is high when every FIFO, holding register and the port register is empty. The front end's events (fence, swap, ignored packet) pass through ``fe_evt_valid``/``fe_evt_ready``.

MBIST
-----

``mbist_ctrl`` synchronizes ``mbist_run_tck``. On its rising edge it raises ``mbist_req``, and the front end stops accepting packets. Once ``fe_quiet`` (no packet held, and ``ray_in_ready`` low) and every ``lane_idle`` are high, it raises ``mbist_active`` and runs the march. ``mbist_done`` and ``mbist_fail`` are flops, stable while ``mbist_done`` is high.

Every macro wrapper has the same MBIST port. While ``mbist_active`` is high the wrapper ignores its functional inputs.

================ ===== =========================================================================
Signal           Width Meaning
================ ===== =========================================================================
``mb_we``        1     write the background word at ``mb_addr``
``mb_re``        1     read ``mb_addr`` and compare with the background word
``mb_addr``      8     address; a 128-word macro ignores operations with ``mb_addr[7]`` set
``mb_checker``   1     0: solid background; 1: checkerboard
``mb_value``     1     the background's polarity
``mb_clear``     1     clear the sticky fail bit (pulse at the start of a run)
``mb_fail``      1     sticky fail bit of the macro
================ ===== =========================================================================

The background word is every bit equal to ``mb_value`` (solid), or bit *j* equal to ``mb_value ^ j[0] ^ mb_addr[0]`` (checkerboard). The wrapper compares the read word two cycles after the operation reaches it, in its own registers beside the macro.

Macro wrappers
--------------

Each wrapper registers every macro input in flops placed beside the macro, with the MBIST mux ahead of those flops, so the macro pins see only flop outputs.

============================= ===========================================================================
Wrapper                       Functional port
============================= ===========================================================================
``sram_256x128``              ``req``, ``we``, ``addr[7:0]``, ``wdata[127:0]`` registered; ``rdata[127:0]`` straight from the macro
``sram_256x64``               as above, 64 bits
``rf_128x64``                 read: ``re``, ``raddr[6:0]``; write: ``we``, ``waddr[6:0]``, ``wdata[63:0]`` (all bits written); ``rdata[63:0]``
============================= ===========================================================================

A read that is registered at the end of cycle *n* is sampled by the macro at the end of cycle *n + 1*, and its data is valid in cycle *n + 2*. A read and a write of one single-port macro in the same cycle are not issued. ``rdata`` holds its value while the macro is neither read nor written.
