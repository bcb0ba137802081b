..
   ==========================================================================
   r21_clean.rst : make signoff from a clean checkout on a new machine
   ==========================================================================

======================================================
R21 make signoff from a clean checkout on a new machine
======================================================

1. Run
======

R20 (r20_clean.rst) was cut in the chip's final step when the machine was
replaced; its build folder, and R19's databases with it, did not come
back. R21 starts the same chain again, from nothing, on the new machine:
a fresh clone of 7c898a6 (the code of 5470e88; the commits between them
change only the records) in a folder of its own with an empty build
folder, ``make signoff NUM_CORES=12``, started 19:45 UTC on 23 December.
Twelve threads are pinned for every flow step and the partition's
sign-off; the chip's sign-off runs at three cores (the script's cap). The
chain resumes with ``SIGNOFF_RESUME=1`` where a session's end cuts it,
as r20_clean.rst section 1 describes, if the build folder is kept.

Beside it, a CI dry run of the same commit (``bash .ci/run`` in another
fresh clone, with an empty HOME and CI=true, four flow threads and eight
for the mutants, so the machine was oversubscribed for its 19 minutes):
16 passed, 0 failed, 19 min 2 s.

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS    1,692 s
   cdec_viterbi_signoff   1     PASS      422 s   SIGNOFF PASS cdec_viterbi: 28 passed
   cdec_viterbi_scripts   1     PASS        8 s
   cdec_viterbi_scan      1     PASS      101 s
   gemshorn_cdec_final    1     cut at the session's end, in the post-route hook
   gemshorn_cdec_final    2     PASS   11,025 s   resumed 01:59:24 UTC on 24 December (sections 5 to 7)
   gemshorn_cdec_eco1     2     lost: begun 05:03:09 UTC, the machine was replaced before it ended

The partition's sign-off figures equal R19's and R20's: setup +1.3327 ns
(func and mbist, slow corner), hold +0.0600 ns (fast corner), 13,623
cells, cell area 299,098 um2, utilisation 76.0%, 0.644 m of wire, 0 router
violations, 0 DRC markers, 24.892 mW, IR drop 0.035%; lines 98.2%,
branches 97.2%, mutants 96.7% (control 95.0%).

3. Chip to global routing
=========================

The chip's final step (``chip_final``, ``make gemshorn_cdec-final``) ran
synthesis, floorplan, placement and the clock tree from 20:22 to 21:00
(4_cts.odb at 21:00:30) and global routing in 28 min 30 s (5_1_grt.odb
at 21:28:59). Global routing ended with no overflow and 9,916,142 um of
wire, R19's figures; after its repair (55 and 7 hold buffers in two
rounds, 359, 12 and 3 diodes in its antenna rounds) the flow's report
reads setup WS +0.08 ns (TNS 0.00) and a hold miss of -0.07 ns at the
fast corner, as in R19. Detailed routing started at 21:29 on twelve
threads.

4. Detailed routing
===================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.       (18th iteration)
   Total wire length = 7769932 um.
   Took 11692 seconds: detailed_route ...
   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: 37 pins over the slew or capacitance limit
   route_eco: 120 nets over the antenna ratio

The routed database (5_2_route_drt.odb, written at 00:44) has R19's wire
length and R19's slacks and misses before the post-route hook, so the
chain so far rebuilds R19's chip. Twelve threads took 11,692 s on this
machine, against 10,042 s on fourteen threads in R19 and 9,502 s on
twelve in R18. The machine's load, sampled once a minute, read 3.1 and
1.3 in the middle iterations (1,868 and 155 violations left), as R19
saw, and between 1.0 and 11.9 from then to the end. The hook's routing ECO then
gave R19's first-pass figures (258 cells new, moved or resized; 85 of 213
nets unrouted for the repair; sized setup WNS +0.230 ns, TNS 0, hold WNS
-0.048 ns) and was routing those nets again (1,318 violations at its
last report) when this record was closed at 01:40 UTC, 6 h into the
session, before 5_2_route_eco.odb was written; a later
session resumes with ``make signoff NUM_CORES=12 SIGNOFF_RESUME=1`` in
the same clone and build folder, which starts the hook again from
5_2_route_drt.odb, or from 5_2_route_eco.odb where that was written.

5. Part 2: the post-route hook again
====================================

The next session found the clone and its build folder kept and resumed
at 01:59:23 UTC on 24 December with ``make signoff NUM_CORES=12
SIGNOFF_RESUME=1`` in the same folder; the tree was an unchanged checkout
of 7c898a6. The four partition steps were kept (same commit), and the
chip's final step started the post-route hook again from
5_2_route_drt.odb (``resume: post-route hook from 5_2_route_drt.odb``):

.. code-block:: text

   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: sized  setup WNS 0.171 ns, TNS 0.000 ns; hold WNS -0.048 ns
   route_eco: 258 cells new, moved or resized; 85 of 213 nets unrouted for the repair
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7778314 um.
   route_eco: after  setup WNS 0.104 ns, TNS 0.000 ns; hold WNS -0.044 ns
   [INFO ANT-0002] Found 16 net violations.
   post_detail_route: antenna round 1

The routing ECO took 60 minutes (5_2_route_eco.odb at 02:59:40). Read
back from the routed database, its sizing gives +0.171 ns where the
first part, in the router's session, gave +0.230 ns; both are R19's
figures for the same two starts (r19_chip.rst section 7), and the
figures after the reroute (setup +0.104 ns, hold -0.044 ns, 16 nets over
the antenna ratio) are R19's too. Antenna round 1 started at 03:00.

6. Antenna rounds
=================

The hook's antenna rounds then ended after two rounds, where R19 needed
three:

.. code-block:: text

   after the route ECO   16 nets over the ratio    21 diodes placed
   after round 1          3 nets                     5 diodes
   after round 2          0 nets
   Total wire length = 7774619 um.

Each round is a full detailed-routing pass (about 38 minutes here).
From the first round on, the chip differs from R19's (after round 1 R19
had one net over the ratio and needed two more rounds): the rounds route
on twelve threads here and on fourteen in R19, and the detailed router's
result depends on its thread count. The hook ended at 04:18:36
(5_route.odb), 2 h 19 min after the resume; the final stage followed.

7. Final stage
==============

The final stage (fill cells, the flow's extraction of both corners,
reports, the flow's GDS) ended the step at 05:03:09; the step passed in
11,025 s of this part. Its report (reports/6_finish.rpt, the flow's
extraction):

.. code-block:: text

   tns max 0.00
   worst slack max 0.06
   core_clk period_min = 9.94 fmax = 100.58
   if_clk period_min = 17.75 fmax = 56.33
   ring_clk period_min = 28.88 fmax = 34.63
   -0.05 slack (VIOLATED)   hold, u_inverse_13.u_skips.window[436], fast
   max slew violation count 35
   max cap violation count 19
   hold violation count 3
   Design area 5186229 um^2 56% utilization.

R19's final stage read worst slack +0.09 ns with the same hold miss
(-0.05 ns on the same window register chain) and the same 35 slew and 19
capacitance pins; the setup slack is 0.03 ns less after the different
antenna rounds. The hold misses and the slew and capacitance pins are
the repair passes' work (make gemshorn_cdec-eco-pass1, -pass2), the next
two steps.

8. End: the machine was replaced
================================

The session of part 2 ended while the first repair pass
(``gemshorn_cdec_eco1``) was running, begun at 05:03:09 UTC on 24
December: the machine was shut down and replaced. The next session found
no clone, no build folder and no log of the run (``/var/cache`` of the new
machine held none of them), so the repair pass's result is unknown and
the chain cannot resume. R21 ends here without a verdict; what it measured
stands in sections 2 to 7 (the partition's SIGNOFF PASS, the chip to its
final stage on twelve threads). R22 (r22_clean.rst) starts the chain again
from nothing.
