Run 10: routed to one marker, and an ECO that could not route
==============================================================

Run 10 rebuilt every stage from synthesis on a new machine, with the stitch of run 8 and the clock stage of run 9. Its
placement and tree repeated run 9's figures exactly (74.9 ps of skew at SS, 18 trim actions, 4.47% hold buffers).

Global route
------------

Global routing removed its overflow in ten extra iterations, with M2 the most used layer at 38.3%. Setup read -74.6 ps
before the repair and +15.4 ps after it. The worst endpoint before ``repair_timing`` was the test enable of a clock
gate (``_74649_/SE``, -43.1 ps). Hold read -3.25 ps after the final legalization, which the ECO stage is there to
repair on extracted parasitics.

Detailed route
--------------

Detailed routing took 79 minutes on 8 threads, at up to 22.3 GB, with 428,480 um of wire and 600,022 vias at the
end::

    [INFO DRT-0199]   Number of violations = 21691.
    [INFO DRT-0199]   Number of violations = 3677.
    [INFO DRT-0199]   Number of violations = 2653.
    [INFO DRT-0199]   Number of violations = 72.
    ...
    [INFO DRT-0199]   Number of violations = 1.

One marker stayed through every later pass::

    violation type: Metal Spacing
        srcs: inst:u_store.u_pair_lo.u_macro net:u_store.u_pair_hi.rdata\[0\]
        bbox = (71.7220, 89.7600) - (71.7460, 89.8080) on Layer M4

The two halves of the L1/L2 pair were stacked edge to edge at y = 89.76 um. The pin ``rd_out[0]`` of the high half
lies 0.048 um above its bottom edge, on M4, and the low half's M4 obstruction reaches that edge, so no wire can reach
the pin with M4 spacing. Runs 6 and 7 also ended on one marker, which was not located then. The floorplan now stands the halves
0.48 um (ten M4 tracks) apart, and the floorplan check holds that gap.

ECO
---

The ECO stage read -30.1 ps of setup (4 endpoints) and +2.8 ps of hold on its own extraction. Repair brought setup to
+7.1 ps at the stage's estimate, with 16 buffers for slew, three cells resized, and 2 hold buffers. Two lockup latches
moved to their launching flop's clock and four were added. Its detailed routing of the 58 changed nets then grew
markers instead of removing them::

    Completing 30% with 837666 violations.
    Completing 60% with 1343062 violations.

It was stopped at 24.7 GB. Two probes on run 10's routed database, with the same sequence of fill removal,
incremental global route and one pass of detailed routing, separated the cause:

======================================== ================================
Probe                                    Markers at 30% of the first pass
======================================== ================================
no extraction                            133
``extract_parasitics`` first             843,786
======================================== ================================

Extraction changes the database in a way that the router then reads as hundreds of thousands of markers. Where in
the tool that happens was not traced. The ECO now reads a SPEF that a separate session writes from the routed
database.

What failed or was not run
--------------------------

- The run reached neither the end of the ECO, the GDS nor sign-off.
