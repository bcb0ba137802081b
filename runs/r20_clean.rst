..
   ==========================================================================
   r20_clean.rst : make signoff from a clean checkout, in parts
   ==========================================================================

=================================================
R20 make signoff from a clean checkout, in parts
=================================================

1. Run
======

``make signoff`` (scripts/run_signoff.sh) builds both levels from nothing,
signs each off and runs the project's own checks on the final databases.
By R19's stage times the chain takes about seventeen hours on this
machine, more than one working session, whose runs stop with it. The
script therefore resumes (``SIGNOFF_RESUME=1``, commits 997f1dd, cd769d5
and 5470e88):

- each step that passes writes the commit to
  ``build/checks/signoff_NAME.pass``; a resumed run keeps a passed step
  of the same commit as long as no step before it ran again, since each
  step may read what the ones before it wrote;
- the flow's make targets resume from their last saved stage;
- the chip's route stage (detailed routing, then the post-route hook's
  routing ECO and antenna rounds, about six hours) writes its result only
  at its end, so a resumed run whose route stage was cut starts the hook
  again from the database that detailed routing left
  (``5_2_route_drt.odb``), or from the routing ECO's
  (``5_2_route_eco.odb``, antenna rounds only), where that is newer than
  the global route (``make gemshorn_cdec-post-route``, as R19 did by
  hand);
- the two repair passes against sign-off's parasitics are steps of their
  own (``make gemshorn_cdec-eco-pass1``, ``-pass2``);
- a resume on a tree that is not an unchanged checkout of a commit fails
  at once, and each step's start and end go to
  ``build/checks/signoff_steps.txt``.

The resume logic was tried on a clone with stub ``make`` and ``signoff``
commands: a first part with one failing step, a resume that ran that step
and every step after it, a resume that kept all fifteen, the hook's
restart from each of the two databases, and a resume on a changed tree,
which failed. The real chain has not yet resumed.

Part 1 is a fresh clone of 5470e88 in a folder of its own with an empty
build folder, ``make signoff NUM_CORES=12``, started 18:21 UTC on
23 December (a first start at cd769d5 was stopped after 13 minutes, in
the partition's synthesis, to take the finer resume points). Twelve
threads are pinned for every flow step and the partition's sign-off; the
chip's sign-off runs at three cores (the script's cap).

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS    1,748 s
   cdec_viterbi_signoff   1     PASS      498 s   SIGNOFF PASS cdec_viterbi: 28 passed
   cdec_viterbi_scripts   1     PASS        9 s
   cdec_viterbi_scan      1     PASS      111 s
   gemshorn_cdec_final    1     cut     started 19:00:49 UTC

The partition's timing views and abstract LEF are byte for byte R19's
(compared with ``cmp`` against the kept R19 build folder; the GDS differs
in its bytes, and was not compared by layout). Its sign-off figures equal
R19's: setup +1.3327 ns, hold +0.0600 ns, 13,623 cells, 0.644 m of wire,
24.892 mW; the flow's global route ended with no overflow and detailed
routing with 0 violations.

3. End
======

The chip's final step was cut when the machine was replaced, and the
build folder did not come back with the new one, so no stage database was
left to resume from. R21 (r21_clean.rst) runs the chain again from
nothing.
