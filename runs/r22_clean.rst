..
   ==========================================================================
   r22_clean.rst : make signoff from a clean checkout, with two lanes at the end
   ==========================================================================

=====================================================
R22 make signoff from a clean checkout, two-lane tail
=====================================================

1. Run
======

R21 (r21_clean.rst) brought the chip to its final stage and was lost in
its first repair pass when the machine was replaced (r21_clean.rst
section 8). R22 runs the chain again from nothing: a fresh clone of
e6f521e in a folder of its own with an empty build folder, ``make signoff
NUM_CORES=12``, started 05:45:16 UTC on 24 December. Twelve threads are
pinned for every flow step and the partition's sign-off, as in R21, so
that the steps up to the chip's final stage repeat R21's figures; the
chip's sign-off runs at three cores (the script's cap).

e6f521e changes only the order of the chain's last steps against R21's
7c898a6 (the design, flow, constraints, benches and sign-off
configuration are R21's): after the second repair pass,
``scripts/run_signoff.sh`` runs the own checks of the final database and
netlist (floorplan targets, scan shift, analysis with gate-level power,
IR drop, reset check and flat timing, memory BIST of the final netlist,
and their planted faults) as a second lane in the background, beside the
GDS assembly, the minimum-area check, the chip's sign-off and the hand-off
with its planted faults, none of which read what the other lane writes.
By R19's step times the chain's tail after the repair passes shortens
from about seven hours to the sign-off run's three and a half. The lane
is the first process that the kernel stops if the machine's memory runs
out (its OOM score is raised), and a lane that ends without its counts
fails the run. A mock run of the script with stand-in ``make`` and
``signoff`` commands (every step one second, ``mbist_gate`` failing) gave
16 passed, 1 failed and exit status 1, with both lanes' steps in
``signoff_steps.txt``.

Beside it, a CI dry run of 651c3cf (the same code; ``bash .ci/run`` in
another fresh clone with an empty HOME, CI=true and only the tool paths
in its environment, at the lowest priority so that the chain kept its
twelve threads): 16 passed, 0 failed, 18 min 51 s; of fca6f31, the same
way beside the router: 16 passed, 0 failed, 19 min 25 s.

The chain takes about fourteen hours by R19's and R21's step times with
the two lanes, so it runs in parts: where a session's end cuts it, the next session resumes
with ``make signoff NUM_CORES=12 SIGNOFF_RESUME=1`` in the same clone and
build folder, if the machine keeps them.

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS    1,872 s
   cdec_viterbi_signoff   1     PASS      660 s   SIGNOFF PASS cdec_viterbi: 28 passed
   cdec_viterbi_scripts   1     PASS        9 s
   cdec_viterbi_scan      1     PASS       80 s
   gemshorn_cdec_final    1     cut at the session's end, in the post-route hook's routing ECO

The partition's sign-off figures are R21's: setup +1.3327 ns, hold
+0.0600 ns, 13,623 cells, 0.644 m of wire, 24.892 mW. Its views took
1,872 s against R21's 1,692 s and its sign-off 660 s against 422 s; the
CI dry run shared the machine for the first 19 minutes of the views.

3. Chip to global routing
=========================

The chip's final step ran synthesis, floorplan, placement and the clock
tree from 06:29 to 07:06 (4_cts.odb at 07:06:39) and global routing in
28 minutes (5_1_grt.odb at 07:34:26). Global routing repeats R21's
figures: 9,916,142 um of wire with no overflow, 55 and 7 hold buffers,
359, 12 and 3 diodes in its antenna rounds, worst setup slack +0.08 ns
in the flow's report. Detailed routing started at 07:34 on twelve
threads.

4. The rtl check on the chip's intermediate databases
=====================================================

The pending row ``gemshorn_cdec:rtl`` read the rtl check's failure on
R16's and R19's final netlists as a comparison that sets registers merged
by synthesis against their originals. While R22's detailed routing ran,
the check was run on R22's own earlier databases, each with ``signoff run
signoff/gemshorn_cdec.toml --only rtl -D run=... -D stage=STAGE`` (signoff
1.6d, patience 16, one or two cores, a folder of its own; the partition's
views of R22):

.. code-block:: text

   database              rtl check                                             time
   3_place.odb           PASS 6 of 6: 14,347 of 14,347 registers' next states,   852 s
                         14,166 clocks and resets, 2,133 of 2,133 macro inputs
                         proved equal to the RTL (scan_en = 0)
   4_cts.odb             PASS 6 of 6, the same counts                            860 s
   5_1_grt.odb           OPEN 4 of 6: 1,083 of 12,967 registers and 7 of 2,133   630 s
                         macro inputs differ (rst_n of decoders 1 and 2,
                         A_BIST_EN of five banks); 751 RTL registers unmatched
   5_1_grt.odb, copy     OPEN 4 of 6, the same 1,083 and 7                       549 s
   without its 1,049
   antenna diodes

   equiv check (against the synthesised netlist 1_2_yosys.v)
   4_cts.odb             PASS 6 of 6                                              71 s
   5_1_grt.odb           PASS 6 of 6                                              77 s

So the placed and clock-tree netlists, which hold the same synthesis and
its merged registers, pass, and the reading of the row is wrong. Between
the clock tree and the global route the flow adds 1,049 antenna diodes,
254 buffers and 62 hold delay cells and resizes 84 cells (a comparison of
the two written netlists, instance by instance); removing the diodes does
not change the result. The cones of the seven differing macro inputs are
cell for cell the same in both netlists (the buffer chain from decoder 0's
reset synchroniser to decoder 1's rst_n, and from bank 5's bist_select
register to bank 4's A_BIST_EN), yet the check proves them at 4_cts and
finds them different at 5_1_grt, and the equiv check proves both
netlists equal to the synthesised one. By this reading of the results
(not a proof about the check's own working), the failure follows the
check's matching of registers across the larger netlist, not a change of
function: the row stays a ``tool:`` row, restated with these figures.

Its stand-in is now ``make rtl-stand-in``: the rtl and equiv checks on
the clock-tree database (that netlist equal to the RTL, and to the
synthesised one) and the equiv check on the final database (equal to the
synthesised one), each read from its report by
``scripts/check_passed.py``, since a run with ``--only`` exits 0 where a
check on a pending row fails. Together these tie the final netlist to the
RTL in proved steps with scan_en = 0. ``make rtl-stand-in-fault`` runs
the same on the global-routed database, where it must fail.

Both targets were run on R22's databases (the partition's views and the
chip's run folder linked into the working tree's build folder, one core,
beside the router):

.. code-block:: text

   make rtl-stand-in            4_cts: PASS equiv 6 of 6 (98 s), PASS rtl 6 of 6 (914 s), check_passed.py:
                                PASS rtl, PASS equiv; then the final database's equiv:
                                ERROR equiv "there is no file .../gemshorn_cdec_eco2/1_2_yosys.v"
                                (R22 has no final database yet), and the target fails, as a check
                                that cannot run must
   make rtl-stand-in-fault      5_1_grt: PASS equiv 6 of 6 (117 s), OPEN rtl 4 of 6 (741 s, the
                                1,083 registers and 7 macro inputs); check_passed.py: FAIL rtl: open;
                                the fault case passes (12 min 39 s)

The stand-in's last step, equiv on the final database, is the whole
sign-off run's own equiv check, which R22 runs in its chain. These
commits (the target, scripts/check_passed.py and the restated pending
row) come after e6f521e, the clone's commit: R22's chain does not run the
target, and its sign-off run carries the row's earlier text, whose
verdict (the rtl check open on a ``tool:`` row) is the same.

5. Detailed routing, and where part 1 ends
==========================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.       (18th iteration)
   Total wire length = 7769932 um.
   Took 11636 seconds: detailed_route ...
   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: 37 pins over the slew or capacitance limit
   route_eco: 120 nets over the antenna ratio
   route_eco: sized  setup WNS 0.230 ns, TNS 0.000 ns; hold WNS -0.048 ns

Detailed routing repeats R21 on the same twelve threads: 0 violations
after the 18th iteration, 7,769,932 um of wire, and the routing ECO's
first figures in the router's session (+0.230 ns after sizing) are
R21's part-1 figures. It took 11,636 s (R21 11,692 s); 5_2_route_drt.odb
was written at 10:48:45. The rtl-check runs of section 4 and a CI dry run
shared the machine at one core each and the lowest priority.

Part 1 ends at the session's end in the hook's routing ECO, before
5_2_route_eco.odb. A later session resumes with ``make signoff
NUM_CORES=12 SIGNOFF_RESUME=1`` in the same clone
(/var/cache/gemshorn-clean/src, an unchanged checkout of e6f521e) and
build folder, which keeps the four partition steps and starts the hook
again from 5_2_route_drt.odb; if the machine does not keep them, the
chain starts again from nothing.

6. Lost with the machine
========================

The machine was replaced after part 1. The next session found no clone,
no build folder and no log of R22 (/var/cache held neither), so the chain
was not resumed. What R22 measured stands in sections 2 to 5. The RTL
changed after it (4b54975, decode control), so the next clean chain (R23,
r23_clean.rst) builds the changed design rather than R22's.
