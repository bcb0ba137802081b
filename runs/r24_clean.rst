..
   ==========================================================================
   r24_clean.rst : the region-flag mend, rebuilt from a clean checkout
   ==========================================================================

==========================================================
R24 region flag at a frame's last cell, new layout
==========================================================

1. Run
======

After R23 had reached its final database, one more fault was found in the
frame sequencer's decode control, reachable since waiting frames hold
their regions (4b54975). The cell writer reports the drop of a frame's
last cell (``spoil``) in the cycle of ``frame_end``, before it reaches the
registered flag ``spoiled`` that the take at the frame's end reads, and in
the flag's update the ``spoil`` won over the take's clear. So:

- with 20 cells a frame (short interleaver), a frame whose cells were all
  dropped was skipped rightly, but its region's flag stayed set and the
  region's next multiplex frame, which lost no cell, was skipped too;
- with one cell a frame, a frame whose only cell was dropped was taken as
  due and queued behind the frame that held its region, which would have
  decoded it from that frame's cells, and the next such frame overfilled
  the queue of six (the sequencer's queue assertion);
- with the long interleaver, the last cell of transmission frame n
  belongs to multiplex frame n - 4, the one taken at the end of frame n,
  so after a burst complete multiplex frames were skipped the same way.

The mend (14830ff): the take also reads a same-cycle ``spoil`` of
``take_region``, and the take's clear wins over the ``spoil``. Under both
interleavers a same-cycle spoil of ``take_region`` is of the taken frame
(the last cell of frame n belongs to multiplex frame n with the short
interleaver, n - 4 with the long one).

The bench gained the run ``busy_region`` (5694482, chained onto
``reset_if``), written from specification sections 6.1 and 6.2 by a
second engineer, and seen to fail before the mend and pass after it
(both on a worktree of the same bench, Verilator as sign-off builds it):

.. code-block:: text

   part                    RTL before 14830ff                            RTL of 14830ff
   20 cells, short         decode 11 not complete after 4000 cycles;      counters 12 / 1 / 20,
                           register 03 reads 000b, expected 000c;         bytes of decodes 0 to 5
                           register 04 reads 0002, expected 0001          and 7 to 12, 0 wrong
   5 cells, long           2 decodes still expected after 6000 cycles;    counters 8 / 10 / 20,
                           register 03 reads 0006, expected 0008;         multiplex frames 12 and
                           register 04 reads 000c, expected 000a          13 decoded, 0 wrong
   1 cell, short           cdec_frame_sequencer.sv:309: Assertion         counters 6 / 2 / 2,
                           failed (the queue of six overfilled)           decodes 0 to 5, 0 wrong

On 14830ff with the new run, ``signoff run --only bench,coverage``: bench
17 of 17 items, coverage lines 99.465%, branches 98.719%;
``tests/gen_cases.py --check`` 15 of 15. The other bench runs passed on
the mended RTL with unchanged figures (``signoff run --only bench`` on
14830ff before the new run: 17 of 17, 2,005 millicycles a step, latency
14,444 cycles).

R23's layout (b9cc109) lacks this mend, so its third part (the repair
passes with the mended repair script) was not run; R24 lays out the
decode-control mends of 4b54975, the IR feed points of a0e1d72, the repair
mend of 6cc9ece and this mend together. R24 is ``make signoff
NUM_CORES=12`` in a fresh clone of 14830ff with an empty build folder
(/var/cache, outside the checkout), started 09:19:23 UTC on 25 December,
on the same pinned twelve threads as R21 to R23. It runs in parts: where
a session's end cuts it, the next session resumes with ``make signoff
NUM_CORES=12 SIGNOFF_RESUME=1`` in the same clone after ``git pull``; the
commits after 14830ff change the bench (5694482) and the chain script's
keep rule (b95bf55), which no step before the repair reads, so those steps
are kept (scripts/run_signoff.sh, ``unread_since``).

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS    1,583 s
   cdec_viterbi_signoff   1     PASS      748 s   SIGNOFF PASS, 28 passed
   cdec_viterbi_scripts   1     PASS        9 s
   cdec_viterbi_scan      1     PASS       62 s
   gemshorn_cdec_final    1     lost in detailed routing (section 5)

The partition's sign-off repeats R23's figures (it has no changed file):
setup +1.3327 ns, hold +0.0600 ns, 13,623 cells, slack 57 of 57 items,
DRC 3 of 3.

Beside it, a CI dry run of 5694482 (``bash .ci/run`` in another fresh
clone, an empty HOME, CI=true and only the tool paths in its environment,
at the lowest priority, 09:44:05 to 10:01:00 UTC): 16 passed, 0 failed,
16 min 54 s. Its sign-off parts on the chip: bench 17 of 17, coverage
lines 99.465% and branches 98.719%, mutants 27 of 30 (90%, one more
proved equivalent) and 16 of 20 in control (80%), the same seven
survivors as on 4b54975.

3. Chip to global routing
=========================

The chip's final step ran synthesis, floorplan, placement and the clock
tree from 09:59 to 10:30 (4_cts.odb at 10:30:27) and global routing in 28
minutes (5_1_grt.odb at 10:58:40; logs/5_1_grt.log). The figures beside R23's (the same way read: the
log's last worst slack, after the global-route repair):

.. code-block:: text

   figure                    R23 (b9cc109)    R24 (14830ff)
   wire length               9,916,444 um     10,005,235 um
   overflow                  0                0
   worst setup slack         +0.06 ns         -0.00 ns
   worst hold slack          +0.08 ns         +0.08 ns
   hold buffers              31 and 1         38 and 0
   diodes                    380, then 20     333, then 25 and 4

The flow's global-route report (reports/5_global_route.rpt, written before
the last repair) reads -0.26 ns where R23's read -1.05 ns. Detailed routing
started at 10:58 on twelve threads.

4. The rtl stand-in's first part
================================

Beside the global route (10:46:11 to 10:59:23 UTC, three cores), the
first part of the rtl check's stand-in on R24's clock-tree database, as
``make rtl-stand-in`` runs it::

   signoff run -j 3 signoff/gemshorn_cdec.toml --only rtl,equiv -D run=build/gemshorn_cdec -D stage=4_cts

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 781 s
   scripts/check_passed.py: PASS rtl, PASS equiv

Its second part (equiv on the final database) waits for the final
database.

5. Where R24 stops
==================

The machine was replaced while R24's detailed routing ran: its second
iteration (30,097 violations after the first, where R23's had 29,685)
was running at 12:23 UTC on 25 December, and the next session found a
new machine with no clone, build folder or log of R24. Nothing after
section 4 was measured. R25 (r25_clean.rst) runs the same chain again
from a fresh clone.
