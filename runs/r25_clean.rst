..
   ==========================================================================
   r25_clean.rst : the present RTL laid out again from a clean checkout
   ==========================================================================

==========================================================
R25 the present RTL, new layout after R24's loss
==========================================================

1. Run
======

R24 (r24_clean.rst), the layout of 14830ff with every decode-control mend,
the IR feed points of the present die and the repair's bank-output mend,
was lost with its machine in detailed routing. R25 runs the same chain
again: ``make signoff NUM_CORES=12`` in a fresh clone of 093d8eb with an
empty build folder (/var/cache, outside the checkout), started 12:50:24
UTC on 25 December, on the same pinned twelve threads as R21 to R24. The
commits after 14830ff change documents, records, the README, the bench
(busy_region, 5694482), the chain script's keep rule (b95bf55) and the
four-state reset check's reading of the RTL (b2982d1); no RTL, constraint
or flow file. Where a session's end cuts the run, the next session
resumes it with ``make signoff NUM_CORES=12 SIGNOFF_RESUME=1`` in the same
clone after ``git pull``.

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS      835 s
   cdec_viterbi_signoff   1     PASS      259 s   SIGNOFF PASS, 28 passed
   cdec_viterbi_scripts   1     PASS        4 s
   cdec_viterbi_scan      1     PASS       31 s
   gemshorn_cdec_final    1     running from 13:09:13 UTC

The partition's sign-off repeats R23's and R24's figures: setup +1.3327
ns, hold +0.0600 ns, 13,623 cells, 20,536 timed endpoints. This machine
runs the partition's steps in about half of R24's times (views 835 s
against 1,583 s, sign-off 259 s against 748 s).

Beside it, a CI dry run of 093d8eb (``bash .ci/run`` in another fresh
clone, an empty HOME, CI=true and only the tool paths in its
environment, at the lowest priority, 12:51:32 to 13:03:23 UTC): 16
passed, 0 failed, 11 min 51 s; mutants 27 of 30 (90%, one more proved
equivalent) and 16 of 20 in control (80%), the same seven survivors.

3. Chip to global routing
=========================

The chip's final step ran synthesis, floorplan, placement and the clock
tree from 13:09 to 13:26 (4_cts.odb at 13:26:36) and global routing in 17
minutes (5_1_grt.odb at 13:43:41; logs/5_1_grt.log). Its figures are
R24's to the last digit (the same inputs, the same twelve threads):
10,005,235 um of wire, no overflow, the log's last worst slack -0.00 ns
setup and +0.08 ns hold after the global-route repair, 38 hold buffers,
diodes 333, then 25 and 4; the flow's report written before the last
repair (reports/5_global_route.rpt) reads -0.26 ns. Detailed routing
started at 13:43 on twelve threads.

4. The rtl stand-in's first part
================================

Beside the global route (13:37:58 to 13:47:00 UTC, three cores), the
first part of the rtl check's stand-in on R25's clock-tree database, as
``make rtl-stand-in`` runs it::

   signoff run -j 3 signoff/gemshorn_cdec.toml --only rtl,equiv -D run=build/gemshorn_cdec -D stage=4_cts

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  rtl          6 of 6 items passed, 531 s
   scripts/check_passed.py: PASS rtl, PASS equiv

Both compared with scan_en = 0, as sign-off notes. Its second part
(equiv on the final database) waits for the final database.

5. Detailed routing
===================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 60035.     (iteration 0; R24's figure)
   [INFO DRT-0199]   Number of violations = 30097.     (iteration 1; R24's figure)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7798422 um.
   Took 5105 seconds: detailed_route ...
   route_eco: before setup WNS 0.155 ns, TNS 0.000 ns; hold WNS 0.024 ns
   route_eco: 38 pins over the slew or capacitance limit
   route_eco: 98 nets over the antenna ratio
   route_eco: sized  setup WNS 0.155 ns, TNS 0.000 ns; hold WNS 0.024 ns
   route_eco: 221 cells new, moved or resized; 65 of 167 nets unrouted for the repair

Detailed routing ended with 0 violations and 7,798,422 um of wire in
5,105 s (R23 8,312 s, 7,739,575 um, on the earlier RTL); 5_2_route_drt.odb
was written at 15:09:01. R24's first two iterations gave the same
counts. The post-route hook's routing ECO starts from setup +0.155 ns
and hold +0.024 ns (R23: -0.364 ns and +0.060 ns), with 38 pins over
the slew or capacitance limit and 98 nets over the antenna ratio.
