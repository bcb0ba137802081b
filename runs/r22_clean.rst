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
twelve threads): 16 passed, 0 failed, 18 min 51 s.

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
   gemshorn_cdec_final    1     running, begun 06:28:58 UTC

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
