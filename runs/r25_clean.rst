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
