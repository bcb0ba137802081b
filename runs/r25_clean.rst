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
   cdec_viterbi_views     1     running from 12:50:24 UTC
