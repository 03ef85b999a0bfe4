Runs
====

Every run of the flow past synthesis, with the stage that it reached. Setup and hold are the worst slack over the
modes that the flow's SDC times together, setup at SS and hold at FF unless noted. Area is the design area that
report_design_area gives at the last stage reached (cells, taps and the 8,146 um2 of macros, no fill).

===== ========== ============== ========= ======== ========= ========== ====== ============
Run   Date       Stage reached  WNS       TNS      Hold      Overflow   DRC    Area
===== ========== ============== ========= ======== ========= ========== ====== ============
4     2026-12-25 placement      +158 ps   0        +16 ps    not routed        14,236 um2
                                                   (SS)
5     2026-12-25 clock tree     +13.9 ps  0        +20 ps    not routed        14,538 um2
                                                   (repair)                    (placed)
6     2026-12-25 detailed route +1.8 ps   0        +10 ps    0          1      15,104 um2
                                (global            (repair)                    (tree)
                                route)
7     2026-12-25 detailed route                                          1
                 (not finished)
8     2026-12-25 detailed route +6.3 ps   0        +7.8 ps   0          7,048
                 (not finished) (global            (global              (pass
                                route)             route)               2)
9     2026-12-25 global route   +14.4 ps  0        +5.8 ps   0                 15,097 um2
                 (repair not    (tree)             (tree)                      (tree)
                 finished)
10    2026-12-25 ECO (stopped)  -30.1 ps  -72.8 ps +2.8 ps   0          1      15,097 um2
                                (routed)           (routed)                    (tree)
11    2026-12-25 GDS and        -79.9 ps  -128.7   +5.0 ps   0          0      15,173 um2
                 sign-off       (ECO)     ps (ECO) (ECO)
12    2026-12-25 GDS and        +3.0 ps   0        +5.4 ps   0          0      15,017 um2
                 sign-off       (ECO)     (ECO)    (ECO)
13    2026-12-26 GDS and        +14.2 ps  0        +5.3 ps   0          463    14,918 um2
                 sign-off       (ECO)     (ECO)    (ECO)                (ECO
                                                                        route)
14    2026-12-26 ECO (stopped)
15    2026-12-26 GDS and        +27.1 ps  0        +4.8 ps   0          486    14,919 um2
                 sign-off       (ECO)     (ECO)    (ECO)                (ECO
                 (release 1.0)                                          route)
16    2026-12-26 final (from    +26.6 ps  0        +5.2 ps                     14,919 um2
                 run 15's ECO)  (final)   (final)  (final)
17    2026-12-26 ECO (stopped)
18    2026-12-26 GDS and        +27.4 ps  0        +6.1 ps   0          482    14,921 um2
                 sign-off       (ECO)     (ECO)    (ECO)                (ECO
                                                                        route)
19    2026-12-26 GDS and        +27.4 ps  0        +6.1 ps   0          482    14,921 um2
                 sign-off       (ECO)     (ECO)    (ECO)                (ECO
                 (release 1.1)                                          route)
20    2026-12-27 ECO (stopped)  +26.2 ps  0        +4.6 ps   0          696
                                (global            (global              (full
                                route)             route)               check)
21    2026-12-27 route repair   +23.9 ps  0        -6.9 ps   0          724
                 (stopped)      (global            (global              (full
                                route)             route)               check)
22    2026-12-27 marker repair  +16.9 ps  0        +9.5 ps   0          591
                                (global            (global              (full
                                route)             route)               check)
23    2026-12-27 detailed route
                 (stopped)
24    2026-12-28 final and own  +21.9 ps  0        +5.9 ps   0          571    14,953 um2
                 checks         (ECO)     (ECO)    (ECO)                (full
                                                                        check)
25    2026-12-28 sign-off and   +10.0 ps  0        +1.6 ps   0          702    14,933 um2
                 own checks     (signoff)          (signoff)            (full
                                                                        check)
26    2026-12-29 ECO 2, sign-   +9.5 ps   0        +1.6 ps   0          702    14,933 um2
                 off and own    (signoff)          (signoff)            (full
                 checks                                                 check)
27    2026-12-29 make signoff,  +9.5 ps   0        +1.6 ps   0          702    14,933 um2
                 release 1.2.1  (signoff)          (signoff)            (full
                                                                        check)
===== ========== ============== ========= ======== ========= ========== ====== ============

Records:

- Run 4 (run4.rst) is the first full-size placement, before the chains were stitched. Its setup slack is +158 ps with all
  modes in one SDC and +152 ps in func alone.
- Run 5 (run5.rst) stitched the scan chains and built the first clock tree.
- Run 6 (run6.rst) routed the design for the first time and stopped in fill.
- Run 7 repeated routing from run 6's tree with the fill fix. Detailed routing was again at one marker after 38
  passes when the session ended, so it has no figures beyond that and reached neither the ECO nor the GDS.
- Run 8 (run8.rst) stitched the chains on the legalized placement, with no link over 40 um, and showed that the
  tree's own legalization raised the skew. It was lost in detailed routing with the machine.
- Run 9 (run9.rst) legalized the tree before measuring it and trimmed its late and early leaves, for 74.9 ps of skew
  at SS. It was stopped in the repair at global route.
- Run 10 (run10.rst) routed to one marker at the pair's shared edge, which the floorplan now avoids, and showed that
  extraction before detailed routing spoils the ECO.
- Run 11 (run11.rst) is the first full pass: clean routing, an ECO, the GDS, the hand-off views and sign-off's
  timing in every mode at SS and FF, with the layout, deck and logic checks. A second sign-off run completed its
  gate-level, power and IR checks, and IR fails on VSS (6.44% against 2.4%).
- skew_study.rst traces the skew of run 6's tree and the long scan links, and gives the clock-stage change made
  after run 7 started.
- Run 12 (run12.rst) split the long clock leaves, put the macro clock buffers at their pins and cut the supply via
  stacks to seven rows. Its sign-off met timing, slew, clock-pin slew and the DRC deck in every mode.
- Run 13 (run13.rst) fed the grid from one 50 um bump array with the rails alternating, doubled the via stacks,
  split clock leaves without adding a level, steered every macro clock pin to 60 +/- 15 ps ahead of the registers,
  trimmed the leaves by threshold swaps on the extraction and cut the lockup latches from 1,424 to 578. Its ECO's
  detailed route stalled at 463 markers.
- Run 14 ran the ECO with 10% of slew margin on run 13's routed database. It was stopped in the ECO's second route to
  give the release run the cores.
- Run 15 (run15.rst) is release 1.0: one ``make signoff`` from a fresh clone of e3a47ac. Its layout equals run 13's
  up to the ECO.
- Run 16 ran the final stage of 15f7595, which trims the macro clock buffers, on run 15's ECO database, with a sign-off
  run of slack, slew, clocks and routing (run15.rst).
- Run 17 ran the ECO of 748dc45, which buffers the loads that its extraction still reads as slow, from run 15's routed
  database. It put buffers on six nets, net7434 among them, and hit DRT-1231 at the same pin as runs 13 to 15; it was
  stopped in the retry's second pass when the session's time ran short, so the fix has no routed result yet.
- Run 18 (run18.rst) is one ``make signoff`` from a fresh clone of a856cd3, with the ECO's slew buffers on the
  extraction, a 6 ps hold margin in the ECO and the final stage's macro trim. Its layout equals run 15's up to the ECO.
  Its sign-off run, run again from b0edb5a on the same build once the first found the pending slew row stale, gave
  SIGNOFF PASS.
- Run 19 (run19.rst) is release 1.1: one ``make signoff`` from a fresh clone of a80a365. Its tree stage's and final
  databases equal run 18's byte for byte, and its sign-off run gave SIGNOFF PASS with run 18's figures, the first
  that one ``make signoff`` from a clean checkout gave.
- Runs 20 and 21 (run20.rst) rebuilt release 1.1 and then built the spare cells and the 110 um macro reach. Run 20
  found that the ECO's route took the whole block again and that the router's own checker reads 696 markers on a route
  that the router had ended at none. Run 21 reached the route check and its repair, with 117.0 ps of skew at global
  route.
- Run 22 (run22.rst) was one ``make signoff`` from a fresh clone of 2b78a5b, with the parent split in the tree stage.
  It found that most of the route's checker markers lie within one net and that the repair's router count never
  ends. Two repair rounds took its markers between nets from 88 to 11 and 9, where the router's passes see none, and
  the run reached no later stage.
- Run 23 was one ``make signoff`` from a fresh clone of 04e4fa0, stopped in its detailed route when a trial of the ECO
  stage stopped on a net with one pin. Run 24 (run24.rst) was one ``make signoff`` from a fresh clone of 1467962, with
  blockages and mirrored cells in the marker repair and held nets without the tree's rule. Its marker stage and ECO
  ended with no marker between nets (571 within one net), sign-off refused ``--release`` with ``--record``, and
  ``make checks`` failed on one macro clock pin (``u_store.u_pair_lo.u_macro``, 33.7 ps ahead at SS).
- Run 25 (run25.rst) is release 1.2: one ``make signoff`` from a fresh clone of 0bd204f, with leaf parents at their
  loads and macro taps off paths across macros in the tree stage, the threshold and macro trims ahead of the ECO's
  repairs, late lockup latches on earlier leaves of their group, and the final trim at SS, TT and FF. Sign-off with its
  release bars gave SIGNOFF PASS (skew 70.7 ps at FF, setup +10.0 ps, hold +1.6 ps), and ``make checks`` passed.
- Run 26 (run26.rst) is release 1.2.1: release 1.2's final database built again from a fresh clone of 7d7eb64, equal
  to run 25's stage by stage, and ECO 2 laid on it in metal from 74e3f03, with the changed nets at three spacings on
  M4 to M7 and one marker repair round. Sign-off with its release bars, from 2e9e987, gave SIGNOFF PASS (setup
  +9.5 ps, hold +1.6 ps, skew 70.7 ps), and ECO 2's own checks passed.
- Run 27 (run27.rst) is one ``make signoff NUM_CORES=12`` from a fresh clone of ac92f17, whose sources of every stage
  and check are 2e9e987's: release 1.2's database, ECO 2 and its sign-off in one command. Both final databases are
  equal byte for byte to run 26's, and sign-off gave SIGNOFF PASS with run 26's figures.
