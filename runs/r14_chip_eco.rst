..
   ==========================================================================
   r14_chip_eco.rst : timing repair of the routed chip, and scan gates
   ==========================================================================

=====================================================
R14 Timing repair of the routed chip, and scan gates
=====================================================

1. Run
======

R14 starts from R13's routed database (``5_2_route.odb``, after detailed
routing and its three antenna rounds) and runs the post-route hook again
on it (``make gemshorn_cdec-post-route``, ``flow/common/resume_post_route.tcl``),
now with the routing ECO of ``flow/common/route_eco.tcl`` ahead of the
antenna rounds, and then the final stage. Placement, clock trees and every
wire that the ECO does not touch are R13's. The stage's constraints are
those that R13's folder holds (``5_1_grt.sdc``), so the flow's new
setup cut on the scan-in paths (``flow.sdc``) does not apply here; sign-off
reads the modes' current constraints. Ten threads.

2. Causes in R13
================

R13's sign-off slack (partial run, commit 1a4f2c9) had four kinds of miss:

- Setup in func and mbist, -2.489 ns on 48 endpoints. The path runs from
  ``owner_valid[17]`` through a ``sg13g2_nand3_1`` whose routed net carries
  510 fF, 6.87 ns of slew, where its global route had been within the slew
  limit. The driver sits at (1304, 2208) µm and its load, a long-wire
  buffer, at (892, 2412) µm.
- Recovery in func and mbist, -0.690 ns on 36 bank 5 read flops: the core
  reset runs through ``sg13g2_buf_1`` and ``buf_2`` fanout buffers that
  drive 158, 456 and 628 fF.
- Scan-in paths in func and mbist (-0.712 ns typical): each chip chain's
  input on ``if_data[k]`` reaches its first flop's SCD pin, held to the
  10 ns if_clk crossing bound after the 9 ns input delay.
- Shift, -13.14 ns: the same pads reach the if_clk interface registers'
  D pins, so chains on core_clk and ring_clk cross into if_clk there.

3. Changes
==========

The routing ECO (``route_eco.tcl``) extracts the routed wires and, on the
flow's constraints:

1. adds the scan gates where the database has none (below);
2. sizes cells up on the failing setup and recovery paths
   (``repair_timing -sequence sizeup``), which keeps every other net's
   extracted wires valid;
3. puts a ``sg13g2_buf_8`` at the driver of every standard-cell net still
   over its slew or capacitance limit;
4. takes the row fill out, legalises, fills again, and routes again the
   nets of every new, moved or resized cell and the two antenna nets.

The scan gates (``scan_gate_pad_inputs`` in ``flow/common/scan_chains.tcl``)
go on every scan flop input that an ``if_data`` pad reaches: an ``and2`` on
the chain head's SCD with the flop's own scan enable, a ``nor2b`` on the
interface register's D. Case analysis on scan_en then holds each path
constant in the mode that never captures it, without a timing exception.
Full false paths were tried first and failed sign-off's constrained check
(the crossings lose their bound). Fresh runs get the gates when the chains
are stitched (``post_global_place.tcl``).

.. table:: What the ECO found and changed

   ==============================================  ==============
   Item                                            Count
   ==============================================  ==============
   Pins over the slew or capacitance limit          168
   Scan gates added                                 13
   Setup after sizing (flow, slow)                  -1.284 ns, TNS -4.230 ns
   Nets buffered at their driver                    59
   Cells new, moved or resized                      460
   Nets routed again                                930 of 1,002 touched
   ==============================================  ==============

Before the ECO the flow's timing (R13's constraints, scan_en free) was
-1.545 ns worst setup, -30.363 ns total, +0.076 ns worst hold.

4. Routing a database read back
===============================

The first two tries stopped in detailed routing:

- First try: ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on nets
  that the ECO had not touched, for example
  ``begin=(424.8, 1160.25) end=(426.72, 1160.88), layer Metal4 on net net9001``.
- Second try, with the 1,653 nets whose wires hold an extended point
  taken out (commit 5b814c6): the first iteration ended with 773,776
  violations (349,484 Metal3 shorts, 155,686 Metal2 minimum-area) and the
  run was stopped.

The database itself holds no diagonal segment. A routing of the
partition's R10 database in a fresh session gave 74 violations in its
first iteration and no error; the same after ``extract_parasitics`` in the
session stopped on DRT-1010 within the first fifth of the iteration.
OpenRCX reorders the wires that it extracts, and the detailed router then
misreads them. The ECO now extracts a copy of the database in a session of
its own (``flow/common/extract_spef.tcl``) and reads the SPEF back, and
5b814c6 was taken out (d9b0d1a). The third try is R14.

5. Result
=========

The third try's first detailed-routing iteration ended with 14,589
violations. The machine was shut down during the second iteration, and
the build folder went with it, so R14 has no routed database and no
timing after the ECO. The figures above are the ECO's own report lines,
read while the run was going. The ECO has not yet completed a run, and
its routing from an ECO'd database is not known to converge.
