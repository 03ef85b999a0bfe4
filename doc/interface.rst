Rhea-ESS interface
==================

Rhea-ESS sits between the scan converter and the ray caster. It passes the voxel stream through unchanged, adds each brick's minimum and maximum on the brick's last beat, builds a min-max pyramid of each volume, and answers ray descriptors with the occupied bricks along each ray. This document gives everything that can be seen at the ports and in the TAP registers. Bit 0 is the least significant bit everywhere.

Ports
-----

All ports except the TAP pins are synchronous to the rising edge of ``clk``. The TAP pins are synchronous to ``tck``.

================================ ===== ====== ============================================================
Port                             Width Dir    Function
================================ ===== ====== ============================================================
``clk``                          1     in     block clock, 850 MHz
``rst_n``                        1     in     reset of the ``clk`` domain, active low, synchronized inside
``vox_in_valid``                 1     in     beat valid
``vox_in_first``                 1     in     first beat of a volume, qualified by ``vox_in_valid``
``vox_in_data``                  64    in     eight voxels, voxel *i* in bits ``8i+7:8i``
``ray_in_valid``                 1     in     packet valid
``ray_in_ready``                 1     out    packet accepted when valid and ready are both high
``ray_in_data``                  128   in     ray descriptor or configuration packet
``vox_out_valid``                1     out    ``vox_in_valid`` four cycles later
``vox_out_first``                1     out    ``vox_in_first`` four cycles later
``vox_out_data``                 64    out    ``vox_in_data`` four cycles later, in every cycle
``vox_out_brick_last``           1     out    last beat of an aligned brick
``vox_out_brick_min``            8     out    minimum voxel of the brick while ``vox_out_brick_last`` is high, else 0
``vox_out_brick_max``            8     out    maximum voxel of the brick while ``vox_out_brick_last`` is high, else 0
``seg_out_valid``                1     out    record valid
``seg_out_ready``                1     in     record accepted when valid and ready are both high
``seg_out_data``                 64    out    segment or event record
``tck``                          1     in     TAP clock, 50 MHz, asynchronous to ``clk``
``trst_n``                       1     in     asynchronous TAP reset, active low
``tms``                          1     in     TAP mode select
``tdi``                          1     in     TAP data in
``tdo``                          1     out    TAP data out, changes on the falling edge of ``tck``
``tdo_en``                       1     out    high while ``tdo`` drives data (Shift-IR and Shift-DR)
``scan_en``                      1     in     scan shift enable, also the clock-gate test enable
``scan_in``                      16    in     scan chain inputs
``scan_out``                     16    out    scan chain outputs
================================ ===== ====== ============================================================

The scan chains are stitched after placement. In the RTL ``scan_in`` is unread and ``scan_out`` is driven low.

Volumes and the voxel stream
----------------------------

A volume is 256 x 256 x 256 voxels of 8 bits. It arrives as 4,096 bricks of 16 x 16 x 16 voxels, 512 beats a brick, so a volume is 2,097,152 beats. The order of the beats inside a brick is free. Bricks arrive in Morton order of the brick coordinate: brick number *b* (12 bits) has ``bx = {b[9], b[6], b[3], b[0]}``, ``by = {b[10], b[7], b[4], b[1]}`` and ``bz = {b[11], b[8], b[5], b[2]}``. The stream is valid-only. There is no back-pressure, and gaps of any length may occur between beats.

``vox_in_first`` marks the first beat of a volume. It aligns the brick and beat counters. A beat with ``vox_in_first`` low continues the current volume.

Pass-through
~~~~~~~~~~~~

``vox_out_valid``, ``vox_out_first`` and ``vox_out_data`` repeat the inputs exactly four cycles later. ``vox_out_data`` follows ``vox_in_data`` in every cycle, valid or not. On the 512th beat of each aligned brick ``vox_out_brick_last`` is high and ``vox_out_brick_min`` and ``vox_out_brick_max`` give the smallest and largest of the brick's 4,096 voxels. In every other cycle all three are 0.

Beats already in the pass-through when ``rst_n`` is asserted leave normally, with their sideband. After ``rst_n`` the stream is unaligned. Beats then pass through with ``vox_out_brick_last`` low, and nothing is built, until the next ``vox_in_first``. Beats that arrive while the block is in reset are dropped (``vox_out_valid`` stays low for them).

Pyramid and volume slots
------------------------

A node holds the minimum and maximum of the voxels below it. A group is the eight children of one node, 128 bits, with child *c* in bits ``16c+15:16c`` (minimum in the low byte, maximum in the high byte). The child index is ``c = {z, y, x}``, one bit of half per axis.

======== ===== ====== ==================================================
Level    Nodes Groups Node of a group
======== ===== ====== ==================================================
L0       4096  512    brick *b* is child ``b[2:0]`` of group ``b[11:3]``
L1       512   64     node *n* is child ``n[2:0]`` of group ``n[8:3]``
L2       64    8      node *n* is child ``n[2:0]`` of group ``n[5:3]``
L3       8     1      node *n* is child *n* of the only group
root     1     none   minimum and maximum of the volume
======== ===== ====== ==================================================

The block holds two volume slots. Each slot is free, building, complete or rendering. After ``rst_n`` both slots are free and no volume is rendered.

- A volume claims a slot at its first L0 group write, when its eighth brick closes. The claim is made at the third edge after the one that samples its 4,096th beat. It takes the free slot, or slot 0 when both are free. If no slot is free the whole volume is skipped by the builder. Its voxels still pass through with their sideband, and a volume-skipped record (reason 0) is sent.
- A volume becomes complete when its last brick closes and every level up to the root is written. A volume-complete record is sent.
- A volume cut short by ``vox_in_first`` is abandoned and its slot freed. A volume-skipped record (reason 1) is sent if it had claimed a slot.
- A complete volume is held until a swap makes it the rendered volume. Every other slot, the one that was rendering and an older complete one, is freed at that moment.
- MBIST abandons any build and frees both slots and the rendered volume, with no record.

Beats after the 2,097,152nd without a new ``vox_in_first`` keep the brick count going (modulo 4,096) and the sideband, but build nothing.

A volume that has seen ``vox_in_first`` but has not yet claimed a slot is called pending.

Packets on the ray input
------------------------

A packet is accepted when ``ray_in_valid`` and ``ray_in_ready`` are both high. Bits ``127:125`` give its kind.

===== ========== ==================================================================
Kind  Name       Effect
===== ========== ==================================================================
0     RAY        traverse the rendered volume
1     INTERVAL   set one opacity interval
2     LANE       set the lane enable mask
3     SWAP       render the newest complete volume
4     FENCE      return a marker
5-7   reserved   ignored, with an ignored-packet record
===== ========== ==================================================================

Bits that a packet's description below does not name are ignored. A packet that has not been accepted may be withdrawn or changed.

Every configuration packet (kinds 1 to 7) waits in the front end until every earlier ray has finished. It takes effect at the second edge after the first edge, from its acceptance on, at which every earlier ray has finished and no record waits in the merge or on ``seg_out``. A ray has finished when its ray-end record has been accepted at ``seg_out``. While a packet waits, ``ray_in_ready`` is low. A ray therefore sees one configuration from its start to its end.

Ray descriptor
~~~~~~~~~~~~~~

A ray is given by its parameters at the root node in the frame in which every non-parallel direction component is positive. For an axis that the ray crosses, ``t0`` and ``t1`` are the ray parameters at which it crosses the volume's near and far planes on that axis (near is the low plane for a positive direction, the high plane for a negative one). Parameters are signed 16-bit integers in units that the host chooses. The ray starts at parameter 0, so the part of the ray at negative parameters is never reported.

========= ====== =================================================================
Bits      Field  Meaning
========= ====== =================================================================
127:125   kind   0
124:109   tag    returned in every record of the ray
108:106   sign   ``{z, y, x}``, 1 where the direction component is negative
105:103   par    ``{z, y, x}``, 1 where the ray is parallel to the axis
102:96    0      reserved, ignored
95:80     z.t1   far plane parameter, or 0 on a parallel axis
79:64     z.t0   near plane parameter, or the position on a parallel axis
63:48     y.t1
47:32     y.t0
31:16     x.t1
15:0      x.t0
========= ====== =================================================================

On a parallel axis ``t0[7:0]`` is the ray's voxel coordinate on that axis and ``t0[15]`` is 1 when the ray lies outside the volume on that axis. ``t0[14:8]`` and ``t1`` are ignored there.

Traversal
~~~~~~~~~

Each ray keeps a progress parameter *p*, which starts at 0, a current node and a depth *d* (0 at the root, 1 at an L3 node, 2 at an L2 node, 3 at an L1 node). A step at a node computes an interval for each of its eight children, picks one, and then acts. All arithmetic is exact on signed integers.

Child intervals. For an axis that the ray crosses, with node parameters ``t0``, ``t1``, the midpoint is ``tm = floor((t0 + t1) / 2)`` (an arithmetic right shift of the 17-bit sum). The child's half on that axis in the ray's frame is ``h = c_axis XOR sign_axis``. Half 0 has the interval ``[t0, tm]`` and half 1 ``[tm, t1]``. For a parallel axis the child's interval is ``[-32768, 32767]`` if ``c_axis`` equals bit ``7 - d`` of the ray's coordinate and ``t0[15]`` is 0, and ``[32767, -32768]`` otherwise. A child's entry ``e`` is the largest of its three lower ends and its exit ``x`` the smallest of its three upper ends.

Choice. A child qualifies when it is hit (``e < x``), occupied, and ahead of the ray (``x > p``). It is occupied when, for at least one enabled opacity interval ``[low, high]``, ``min <= high`` and ``max >= low``. The chosen child is the qualifying child with the smallest ``e``. Ties go to the lowest child index.

Action.

- A chosen child at depth 0 to 2 is entered: it becomes the current node at depth ``d + 1``, with the parameters of its interval on each crossed axis. A parallel axis keeps its coordinate.
- A chosen child at depth 3 is a brick. A segment record is sent for it with entry ``max(e, p)`` and exit ``x``, and *p* becomes ``x``. The node stays current.
- With no qualifying child, the node is left. At depth 0 the ray ends and its ray-end record is sent. Otherwise *p* becomes ``max(p, X)``, where ``X`` is the node's own exit (smallest of its upper ends on the crossed axes, 32767 if it crosses none), and the parent becomes current again.

Every node, brick and record of a ray follows from these rules, so the sequence of one ray's records is fixed. With no rendered volume every node reads as unoccupied, so a ray ends at its first step.

Interval packet
~~~~~~~~~~~~~~~

========= ======== ==========================================
Bits      Field    Meaning
========= ======== ==========================================
127:125   kind     1
124:122   index    interval 0 to 7
16        enable   1 enables the interval
15:8      high     upper voxel value, inclusive
7:0       low      lower voxel value, inclusive
========= ======== ==========================================

After ``rst_n`` every interval is disabled, so no node is occupied.

Lane packet
~~~~~~~~~~~

Bits ``2:0`` are the lane enable mask. Rays are dispatched only to enabled lanes. A mask that enables no existing lane (bits at or above ``NUM_LANES`` are ignored) is not applied, and an ignored-packet record is sent. After ``rst_n`` every lane is enabled. The dispatch order among enabled lanes is free.

Swap packet
~~~~~~~~~~~

A swap first waits, in the front end, while a slot is building. If no complete volume is held and a volume is pending, it also waits for that volume to claim a slot and then to complete. A swap counts a volume as pending if the edge that samples its ``vox_in_first`` comes before the edge at which the swap takes effect. Such a swap also waits for a volume that starts after a cut, so a stream that keeps restarting volumes holds it until one completes or the stream stops. It then makes the newest complete volume the rendered one and sends a swap record. With no complete volume it changes nothing and says so in the record.

The builder counts the cycles since the last beat. When the count reaches 65,536 while a swap waits, the build is abandoned (volume-skipped record, reason 2, also for a pending volume), its slot is freed, and the swap goes on with what is complete. A beat up to 65,536 cycles after the last one still counts. If the count had already reached 65,536 at the third edge before the edge at which the swap would take effect, the build is abandoned at that edge. A stream that stops can then no longer block the ray input or MBIST.

Fence packet
~~~~~~~~~~~~

Bits ``15:0`` are a marker. The fence record carries it in its tag field, after every record of every earlier ray.

Records on ``seg_out``
----------------------

========= ======== ====================================================
Bits      Field    Meaning
========= ======== ====================================================
63        last     1 on the ray-end record, 0 on every other record
62:60     kind     record kind, table below
59:44     tag      ray tag, fence marker, 0 for other events
43:32     brick    brick number *b* of a segment, else 0
31:16     exit     segment exit, else kind-specific
15:0      entry    segment entry, else kind-specific
========= ======== ====================================================

===== ================= ==========================================================================================
Kind  Record            Bits 31:0
===== ================= ==========================================================================================
0     segment           exit and entry parameters
1     ray end           0
2     fence             0
3     swap              bit 0: a volume was made rendered; bit 1: its slot (0 if none)
4     volume complete   bits 7:0 volume minimum, 15:8 maximum, bit 16 slot, bit 31 lost (release 1.3)
5     volume skipped    bits 1:0 reason (0 no free slot, 1 cut short, 2 abandoned idle), bit 31 lost (release 1.3)
6     ignored packet    bits 2:0 packet kind, bits 5:3 lane mask of a lane packet as sent
7     reserved          never sent
===== ================= ==========================================================================================

A record, once ``seg_out_valid`` is high, stays on ``seg_out_data`` unchanged until it is accepted. Every ray ends with exactly one ray-end record. One ray's records leave in the order of the traversal. Records of different rays, and event records, may interleave in any order, except that a configuration packet's record follows every record of every earlier ray.

In every record, every bit of 31:0 that the table does not name is 0.

Builder records
~~~~~~~~~~~~~~~

Volume-complete and volume-skipped records come from the builder, which cannot wait for ``seg_out``. Each case in the slot rules and the swap packet that sends one of these records is an event of that kind. The merge holds one record of each kind in a holding register, and every record then passes through the one port register that drives ``seg_out``. An event reaches its holding register at a fixed rising edge of ``clk``, counted from the edge that samples the beat that causes it (edge 0).

=================== ================================================================================ ==============================================================
Event               Beat at edge 0                                                                   Held from
=================== ================================================================================ ==============================================================
volume complete     last beat of the volume (its 2,097,152nd)                                        edge 8
skipped, reason 0   last beat of the volume's eighth brick (its 4,096th)                             edge 4
skipped, reason 1   beat with ``vox_in_first`` that cuts the volume short                            edge 4
skipped, reason 2   last beat before the idle gap, when a swap already waits for the volume          edge 65,540
skipped, reason 2   last beat before the idle gap, when a swap would take effect after edge 65,539   the edge after the one at which the swap would take effect
=================== ================================================================================ ==============================================================

The port register takes a record at every edge at which it is empty or its record is accepted, if any record waits. Which of the waiting records it takes (lane FIFOs, front end events and the two holding registers) is free. A record that waits alone is always taken, so with the port register empty a held record enters it one edge after it is held. At the edge at which an event reaches its holding register:

- if the holding register is empty, or its record is taken into the port register at that same edge, the event is held and nothing is lost.
- otherwise the held record is replaced by the new one. The replaced event is lost, and its record is never sent.

Records of one kind therefore leave in the order of their events, and the newest event of a kind is always sent unless ``rst_n`` comes first. ``rst_n`` empties both holding registers and the port register and clears the builder's pipeline. The events that they held are dropped, and are neither sent nor counted as lost.

The lost flag is bit 31 of volume-complete and volume-skipped records from release 1.3 on. It is 1 when at least one event of the same kind was lost after the event of the previous record of that kind, and before the record's own event. In exact terms, the events of each kind are numbered 1, 2, 3 and so on from the end of the last ``rst_n``. A record of event *j*, whose previous record of the same kind since that reset was of event *i* (*i* = 0 if there is none), has bit 31 = 1 when *j* > *i* + 1, and 0 otherwise. The flag does not count the lost events. It is fixed when the record enters the port register, so a loss while a record of the kind waits in the port register is reported by the next record of that kind.

The cases below assume that ``seg_out_ready`` is low from the end of ``rst_n`` and that no other record waits.

- The first event is held and enters the port register one edge later. The second event finds an empty holding register and is held. The third replaces the second. When the first record is accepted, the third follows with bit 31 set. Three events of a kind are the fewest that lose one.
- With the first record in the port register and the second held, an accept at the edge at which the third event is held takes the second record into the port register at that edge. Nothing is lost, and all three records have bit 31 clear. An accept one edge later is too late. The second event is lost, and the third record has bit 31 set.
- With a volume-skipped record in the port register, a volume-complete event is held behind it. A second volume-complete event then replaces it, so the second volume's record has bit 31 set. This takes two builds.
- A ``rst_n`` with the first record in the port register and the second held drops both. The next event of the kind starts again as the first, and its record has bit 31 clear.

Up to release 1.2, bit 31 of these records is 0 and a replaced event leaves no trace at the ports. A volume takes over two million cycles, so a host that accepts records at all will not see a loss.

Rates
-----

- The pass-through latency is exactly four cycles.
- The builder accepts one beat every cycle. A volume completes within 64 cycles of its last beat.
- A lone ray steps once every six cycles.
- A lane visits one node group per cycle while six or more of its rays are ready and no bank collides.

Where requests meet
-------------------

================================== ======================================================================
Requests                           Outcome
================================== ======================================================================
two lanes on one bank              one wins by rotating priority; the other's step is cancelled and repeated
builder write against a lane read  the write wins; the lane's step is cancelled and repeated
segment against a full lane FIFO   the step is cancelled and repeated
configuration against rays         the packet waits until every earlier ray has finished and no record waits
segment merge                      round robin between lanes and the front end's event queue; order free
builder events against ``seg_out`` held one of each kind, never stall the builder (see Builder records)
MBIST against traffic              MBIST waits for empty lanes and an idle front end, then owns every macro
swap against a build               the swap waits for the build, up to the idle limit above
slot claim and swap at one edge    the claim sees the slots as they were before the swap
reset in mid-transfer              see Resets
================================== ======================================================================

A cancelled step changes no state, so the records of a ray do not depend on collisions.

Resets
------

``rst_n`` resets the ``clk`` domain. Its minimum length is four ``clk`` cycles, and ``clk`` must run while it is asserted. Outside ``test_mode`` it reaches the domain through a two-stage synchronizer on assertion as on release, so ``ray_in_ready`` and ``seg_out_valid`` change only at rising edges of ``clk``. Both outputs fall at the second rising edge of ``clk`` that samples ``rst_n`` low, and a transfer at that edge is still taken. The logic takes its reset values at the third, which clears every lane, slot, interval and pending packet, and beats sampled from that edge on are dropped. On release, beats sampled up to and including the second rising edge of ``clk`` that samples ``rst_n`` high are dropped, and both outputs stay low until that edge. The first beat and the first transfer can be taken at the third. The TAP, its instruction and its registers (``test_mode``, MBIST_CTRL and MBIST_STATUS) are not changed by ``rst_n``.

``trst_n`` resets the TAP asynchronously: Test-Logic-Reset, IDCODE in the instruction register, ``test_mode`` low, MBIST_CTRL and MBIST_STATUS cleared. Its minimum length is one ``tck`` period. Test-Logic-Reset reached through ``tms`` has the same effect. A running MBIST stops within three ``tck`` periods and two ``clk`` cycles, the macros return to function, and nothing is rendered until a new volume completes and a swap arrives. A run stopped before its march begins changes no slot.

At power-up, ``rst_n`` must stay asserted for at least three ``clk`` cycles after ``trst_n`` is asserted, since the ``test_mode`` synchronizer has no reset of its own. After that the two resets may be asserted alone or together, in any order and in any cycle. A ``tck`` to ``clk`` transfer cut by ``rst_n`` is taken again after the reset from the TAP register that still holds it.

TAP
---

The TAP follows IEEE 1149.1: its state machine, a 4-bit instruction register that captures ``0001`` in Capture-IR, IDCODE selected after reset, and BYPASS for every unused code. Registers shift least significant bit first, from ``tdi`` toward ``tdo``. Update-IR and Update-DR take effect on the rising edge of ``tck`` that leaves the state.

============ ============== ====== ==========================================================================
Code         Instruction    Length Data register
============ ============== ====== ==========================================================================
0000         BYPASS         1      bypass, captures 0
0001         IDCODE         32     ``0x1E55_0C3B`` up to release 1.2, ``0x2E55_0C3B`` in release 1.3, read only
0010         SCAN_MODE      1      ``test_mode``, read and write
0011         MBIST_CTRL     1      run, read and write
0100         MBIST_STATUS   M + 3  done, aborted, busy and fail bits, read only
0101 to 1110 BYPASS         1      bypass, captures 0
1111         BYPASS         1      bypass, captures 0
============ ============== ====== ==========================================================================

*M* is the number of macros, ``6 + 2 * NUM_LANES``, so MBIST_STATUS has 13 bits with two lanes. Update-DR writes SCAN_MODE and MBIST_CTRL, and Capture-DR loads their present values, so a read must shift in the value to keep. Update-DR leaves IDCODE, MBIST_STATUS and the bypass register unchanged. ``trst_n`` and Test-Logic-Reset clear SCAN_MODE, MBIST_CTRL and MBIST_STATUS.

========== ====== ============ ============================================================
Register   Bits   Field        Meaning
========== ====== ============ ============================================================
IDCODE     31:28  version      1 up to release 1.2, 2 in release 1.3 (see Revisions)
IDCODE     27:12  part         ``0xE550``
IDCODE     11:1   manufacturer ``0x61D``
IDCODE     0      marker       1
SCAN_MODE  0      test_mode    1 puts the ``clk`` domain in test mode (see Scan)
MBIST_CTRL 0      run          writing 1 while it is 0 starts a run, writing 0 stops it (see MBIST)
========== ====== ============ ============================================================

MBIST
~~~~~

Writing run = 1 when it was 0 starts a run. MBIST_STATUS is then cleared and armed. In the ``clk`` domain the run holds ``ray_in_ready`` low and waits for the lanes and the front end to empty. The march begins at the edge after the first cycle in which ``ray_in_ready`` is low for the run, the front end holds no packet and every lane is empty. Records still waiting in the merge do not delay it. A swap waiting for a build delays it up to the idle limit. The run then abandons any build, frees both slots and the rendered volume, and runs March C- (``{w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}``) over every macro in parallel, first with an all-zero background and then with a checkerboard (``0101...`` on even addresses, ``1010...`` on odd ones). A run takes about 5,200 ``clk`` cycles. The voxel pass-through continues throughout. A volume whose 4,096th or last beat is sampled within eight edges before the march begins may or may not claim its slot or complete. After the run the builder waits for the next ``vox_in_first``. A ``vox_in_first`` sampled from the third edge before ``ray_in_ready`` rises after the run starts a volume.

When the run ends, done rises in the ``clk`` domain and crosses to ``tck``. When the armed TAP sees done rise, and ``test_mode`` is low, it copies the fail bits, then samples done again three ``tck`` cycles later. If done is still high, the result is published (done = 1) and run is cleared. If not (a ``rst_n`` cleared it in the meantime), the run is reported aborted and run is cleared. The TAP copies at most once per start. A done that rises while ``test_mode`` is high is not copied, and MBIST_STATUS then stays busy until run is written with 0, ``trst_n``, or a ``rst_n`` with ``test_mode`` low, which restarts the run since run is still 1.

================ =======================================================================
MBIST_STATUS bit Meaning
================ =======================================================================
0                done: the run ended and the fail bits are valid
1                aborted: a ``clk`` reset cut the result transfer
2                busy: a run was started and has not been published, aborted or stopped
3 + k            fail bit of macro *k*
================ =======================================================================

A ``rst_n`` during a run, before done crosses, restarts the run when the reset ends, since run is still 1. A ``rst_n`` that aborts the result transfer may also start a run for the few ``tck`` cycles until the TAP clears run. The block has been reset already, so that run only holds ``ray_in_ready`` low until it stops. Writing run = 0 clears run and busy and stops the march. Done, aborted and the fail bits keep their values. ``trst_n`` also stops the march, and clears all of MBIST_STATUS.

========== ==================================
Macro *k*  Instance
========== ==================================
0 to 3     L0 banks B0 to B3
4          L1/L2 pair, low half
5          L1/L2 pair, high half
6 + 2i     lane *i* context store, low half
7 + 2i     lane *i* context store, high half
========== ==================================

Scan
~~~~

SCAN_MODE with bit 0 set asserts ``test_mode``. In ``test_mode`` the ``rst_n`` pin drives the ``clk`` domain's reset directly, and ``scan_en`` enables the clock gates. ``test_mode`` is meant to be static while scan patterns run. The scan protocol is given in the integration notes.

Revisions
---------

This document describes release 1.2.1, which is release 1.2 with ECO 2, and release 1.3, which adds ECO 1. Both ECOs are made in metal alone. Release 1.2 differs from release 1.2.1 in two rules. Its ``rst_n`` asserts asynchronously, so ``ray_in_ready`` and ``seg_out_valid`` fall as soon as it is asserted, and its swap does not count a first beat sampled in the three edges before the swap takes effect. The host or the chip's test program tells release 1.3 from the others by the version field of IDCODE, and cannot tell release 1.2 from release 1.2.1.

============== =============== ======= ===============================================================
Release        IDCODE          Version Bit 31 of volume-complete and volume-skipped records
============== =============== ======= ===============================================================
1.2.1 and 1.2  ``0x1E55_0C3B`` 1       0
1.3            ``0x2E55_0C3B`` 2       lost flag (see Builder records)
============== =============== ======= ===============================================================
