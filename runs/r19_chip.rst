..
   ==========================================================================
   r19_chip.rst : both levels rebuilt again, chip routed and closed
   ==========================================================================

=====================================================
R19 Both levels rebuilt again, chip routed and closed
=====================================================

1. Run
======

The build folder was lost with the machine once more, so both levels were
built again from the committed files at a3646c7 (RTL of 5807e47, as R17c
and R18). Every stage ran through the project's make targets or the
flow's own targets in the chip's folder, each flow target checked with
``make -n`` first, with a pinned thread count per step:

.. code-block:: text

   make cdec_viterbi-views NUM_CORES=14                       19 min 37 s
   signoff run -j 4 signoff/cdec_viterbi.toml --record        1,042 s
   make cdec_viterbi-scripts; make scan-shift-cdec_viterbi
   make gemshorn_cdec-cts NUM_CORES=11                        35 min 40 s
   flow target grt, NUM_CORES=7                               1,810 s
   flow target route, NUM_CORES=14                            (section 5)

Fourteen threads built the partition in a quarter of the time that six
took in R18 (77 minutes), and gave the same database to the last digit.

2. Partition
============

``signoff run signoff/cdec_viterbi.toml --record`` (four threads):
SIGNOFF PASS, 28 checks passed, none pending. Its figures equal R17's and
R18's: setup +1.3327 ns (func and mbist, slow corner), hold +0.0600 ns
(fast corner), 13,623 cells, utilisation 76.0%, 0.644 m of wire, 0 router
violations, 0 DRC, power 24.892 mW, IR drop 0.035%, lines 98.2%,
branches 97.2%, mutants 96.7% (control 95.0%). Sign-off reports the
record as not applicable at the partition level; runs/signoff.csv keeps
its partition rows.

The project's own checks on its final database: floorplan and scan
targets 21 of 21 (``make cdec_viterbi-scripts``), and the scan shift of
its one chain of 2,489 flops (``make scan-shift-cdec_viterbi``).

3. Chip to global routing
=========================

The clock tree's repair inserted 353 hold buffers, as in R18. Global
routing ended with no overflow on 15.91% of the resources and 9.92 m of
wire, R18's figures; after its repair the flow reads setup WS +0.079 ns
(TNS 0.00) and hold WS -0.068 ns (TNS -0.091 ns), at the flow's corners
with sign-off's capacitance factors.

4. Global-routing capacity tried again
======================================

Detailed routing took 2 h 38 min in R18, most of the chip's run, and a
higher reserve on the lower layers (0.65 on Metal2, 0.50 on Metal3, 0.15
above) is known to shorten detailed routing on this kit at size. R12 had
overflowed the channel between the bank columns with such a reserve, on
the smaller core of that time. The same clock-tree database was globally
routed with those values beside the main run (a copy of the folder, its
own FASTROUTE_TCL, seven threads each): its derated resources were 69% and
52% below the original on Metal2 and Metal3, and after 28 of 30 extra
congestion iterations, 30 minutes in, it had not cleared its overflow,
where the chip's own values (0.35, 0.30, 0.10, 0.10) had cleared it after
about 16. The trial was stopped there; the chip keeps its own values
(flow/gemshorn_cdec/fastroute.tcl).

5. Detailed routing
===================

Started at 16:14 on fourteen threads from the routed database of
section 3, with the post-route hook (route ECO, antenna rounds):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.       (17th optimization iteration)
   Total wire length = 7769932 um.
   Took 10042 seconds: detailed_route ...
   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: 37 pins over the slew or capacitance limit
   route_eco: 120 nets over the antenna ratio
   route_eco: sized  setup WNS 0.230 ns, TNS 0.000 ns; hold WNS -0.048 ns
   route_eco: 36 pins over the slew or capacitance limit, 9 standard-cell nets to buffer

The hook then buffered nine nets at their drivers, placed the antenna
diodes, moved or resized 258 cells, routed 85 of the 213 touched nets
again (0 violations) and read the extracted wires once more:

.. code-block:: text

   route_eco: 258 cells new, moved or resized; 85 of 213 nets unrouted for the repair
   route_eco: after  setup WNS 0.051 ns, TNS 0.000 ns; hold WNS -0.062 ns
   post_detail_route: antenna round 1

The hold miss is left to the repair stage (flow/eco), whose hold margin
is 0.05 ns; the route stage repairs setup and limits only.

Antenna round 1 then stopped the stage after 3 h 48 min in all:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: detail_route.tcl, 73 DRT-0352

The routing ECO ends its incremental global route with congestion
allowed, and its detailed routing cleared the few overfull cells. The
round's repair_antennas routed the diodes' nets in an incremental global
route of its own, which does not allow congestion; the global router then
marks the guides congested, and the detailed router refuses them (a
cause inferred from the message and the global router's published
handling of congested guides, not traced in its source). The
ECO's database was not saved, so the hook ran again from
5_2_route_drt.odb (``make gemshorn_cdec-post-route``, fourteen threads,
started 20:17) with two changes (d30ad49): after an ECO, each antenna
round wraps its diodes in an incremental global route that allows
congestion, as the ECO does; and the ECO's result is kept as
5_2_route_eco.odb, from which a resume with ROUTE_ECO_DONE=1 runs only the
antenna rounds. The partition, which has no routing ECO, routes its
rounds as before.

The routed database equals R18's (same wire length, same slacks and
misses before the hook). Fourteen threads took longer than R18's twelve
(10,042 s against 9,502 s): the iterations after the eighth, with under
200 violations left, used about one and a half cores each, in a few
crowded Metal2 spots.

6. Checks beside the run
========================

- Four-state reset check of the RTL (``make reset-xcheck``): chip 102
  signals and partition 2,504 signals known 200 core cycles after the
  release; RTL activity dumps for the IR script written (``make
  power-activity``, one thread, 7 min 16 s with the reset check).
- CI dry run on a clean clone of 2768ef9 with an empty HOME (``bash
  .ci/run``, CI=true) beside the detailed router: 16 passed, 0 failed, 17
  min 19 s; its longest step is the chip's early synthesis (1,039 s).

7. The hook again, with the fix
===============================

.. code-block:: text

   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: sized  setup WNS 0.171 ns, TNS 0.000 ns; hold WNS -0.048 ns
   [INFO DRT-0199]   Number of violations = 0.
   route_eco: after  setup WNS 0.104 ns, TNS 0.000 ns; hold WNS -0.044 ns
   write_db .../5_2_route_eco.odb
   post_detail_route: antenna round 1
   [INFO DRT-0199]   Number of violations = 1008.     (0th iteration)

The sizing came out differently from the first pass (+0.171 against
+0.230 ns) on a database read back from 5_2_route_drt.odb rather than
held in the router's session; the repaired chip meets setup in both. The
antenna round now passes the point where it stopped: its detailed routing
went from 1,008 violations after its first iteration to 0, and antenna
round 2 had started at 21:50, when this record was closed, 7 h into the
session. The end of the rounds, the final stage, the two repair passes,
the GDS and the chip's sign-off run (``make gemshorn_cdec-eco-passes``,
``make gemshorn_cdec-gds``, ``signoff run --record``, queued by a script
outside the repository) were still to come; a later session resumes from the build folder with
``make gemshorn_cdec-post-route ROUTE_ECO_DONE=1`` if the round did not
end, or from the repair passes.


8. Antenna rounds and final stage
=================================

The next session found the build folder kept and resumed from the route
ECO's database with ``make gemshorn_cdec-post-route ROUTE_ECO_DONE=1
NUM_CORES=14`` (138 min in all). Three antenna rounds were needed, each a
full detailed-routing pass of about 27 minutes:

.. code-block:: text

   after the route ECO   16 nets over the ratio    21 diodes placed
   after round 1          1 net                      2 diodes
   after round 2          1 net                      1 diode
   after round 3          0 nets

The final stage's report (flow extraction, both corners) gave:

.. code-block:: text

   tns max 0.00
   worst slack max 0.09
   core_clk period_min = 9.91 fmax = 100.96
   -0.05 slack (VIOLATED)   hold, u_inverse_13.u_skips.window[423] -> [436], fast
   max slew violation count 35
   max cap violation count 19
   Design area 5186218 um^2 56% utilization.

The hold miss and the slew and capacitance pins are the repair stage's
work. The pins of the 14 output pads stand in both lists with the board
load, which sign-off judges by its macro-pin limits.

9. Repair stage
===============

``make gemshorn_cdec-eco-passes NUM_CORES=14`` ran both passes against
sign-off's extraction of their input (pass 1: 115 min with its final
report and GDS; pass 2 started at 02:20). The repair's own figures, on
sign-off's SPEF read per corner:

.. table:: Repair passes (signoff_eco.tcl)

   ======  ===================  ==========  ==========  ===========  ================
   Pass    Point                Setup WNS   Hold WNS    Pins over    Cells
   ======  ===================  ==========  ==========  ===========  ================
   1       before               +0.095      -0.048      39           --
   1       after hold repair    +0.095      +0.050      27           9 buf_8, 6 delay
   2       before               +0.094      +0.050      20           --
   2       after limits         +0.094      +0.050      14           1 resized
   ======  ===================  ==========  ==========  ===========  ================

The 14 pins left are the output pads' pad pins with their board load
(sign-off's macro-pin limits). Pass 1 routed 36 nets again with 0
violations and needed one antenna round (one net, one diode), after which
the check found none. Two repaired nets were again routed with a detour
in the incremental global route (net12303: guides of 4,594 µm for a half
perimeter of 171 µm in pass 1, 720 µm in pass 2); the route stage's
guides were given back to them, and their extracted delay is within the
figures above.

The flow's final report of pass 2 (its own extraction, both corners):
setup worst slack +0.09 ns, TNS 0, hold +0.05 ns, 0 setup and 0 hold
violations, 14 slew and 14 capacitance pins (the pads), design area
5,186,572 µm² (56% of the core, fill and the partitions' blocks
included).

10. Gate-level power and IR drop (pass 1 netlist)
=================================================

``make gate-power EXIT_CHIP_RUN=build/gemshorn_cdec_eco`` (two threads,
83 min) ran the workload and low-rate cases on pass 1's final netlist
with the partition's netlist in each copy; both decode every frame as the
RTL does, cycle for cycle. Its activity was read with the flow's final
SPEF of each level:

.. code-block:: text

   gate POWER chosen workload dut: 185.170 mW, scaled by 1.25 to 231.463 mW
   PASS gate_power gate activity VDD: chip 1.4001% (share 1.5%) + partition 0.0665% (share 0.5%) = 1.4666% (limit 2%)
   PASS gate_power gate activity VSS: chip 1.2442% (share 1.5%) + partition 0.0618% (share 0.5%) = 1.3060% (limit 2%)
   ESTIMATE gate_power rtl activity VDD: chip 1.7504% (share 1.5%) + partition 0.1305% (share 0.5%) = 1.8809% (limit 2%)

The limit is held to the netlist's activity (zero-delay simulation, no
glitch power, typical-corner power: an estimate of the kind listed in
the README). The RTL activity's figure (257.5 mW workload) is higher and
over the chip's share; it is kept as the early estimate. Pass 2 changed
one cell, so its netlist was not run again in this session.

11. Memory BIST on the final netlist
====================================

``make mbist-gate`` on pass 2's final netlist (Icarus, one thread, 508 s
beside the GDS assembly):

.. code-block:: text

   MBIST PASS: 9 macros, 10251 core cycles
   PASS mbist_gate: 9 macros, 10251 core cycles

The filled GDS of pass 2 and the chip's full sign-off run were started
after the repair passes and were cut by the end of that session; both
ran again in the next (sections 12 and 13).

``make mbist-gate-fault`` (458 s) fails as it must: with one bit of a
bank's SRAM model stuck, the engine of the banks reports a fail
(``FAIL mbist_gate: memory BIST of gemshorn_cdec_eco2 did not pass``), and
a missing netlist fails for want of its file.

12. Filled GDS and own checks on pass 2
=======================================

The build folder survived to the next session, so pass 2's final
database was taken up again as it stood:

.. code-block:: text

   make gemshorn_cdec-gds GDS_THREADS=12                 61 min (fill 796 s, density deck the rest)
   PASS gemshorn_cdec: 0 markers in 6_final_filled_density.lyrdb
   make gemshorn_cdec-scripts                            48 s, floorplan checks 41 passed, 0 failed
   PASS utilisation: 53.0% of 8,931,578 um2, at most 54.0%
   PASS spares/count: 2310 of 106335 instances, 2.17%, at least 2.0%
   PASS spares/distance: 12875 flops, farthest 171.9 um from a cluster, at most 250.0 um
   PASS routing/layers: 0 signal nets above Metal5
   make scan-shift-gemshorn_cdec                         1,223 s, all 8 chains at their lengths
   make scan-shift-gemshorn_cdec-fault                   1,387 s, the cut link fails chain 5
   make reset-xcheck                                     137 s, chip 102 and partition 2,504 signals known

Flat timing (``make flat-timing``, chip netlist and the partition's
netlist in each copy, each level's flow SPEF scaled by sign-off's corner
factor) first failed every mode and corner for 326 loaded nets without
parasitics, although every slack was met. The chip's timing netlist
(``timing_netlist.tcl``) keeps the antenna diodes, while
``flat_timing.tcl`` turned each diode's pin in the SPEF into an internal
node, as it must for the flow's netlists, which leave the diodes out; the
timer then found the diode's pin as a load without parasitics. R19's
antenna rounds put diodes on 326 such nets, where R16 had two. The script
now keeps a diode's pin where the netlist has the diode (64cb4b5), and
the run passes in every mode and corner:

.. table:: Flat timing, R19 pass 2 (make flat-timing at 64cb4b5)

   ======  ======  ==========  ==========
   Mode    Corner  Setup WNS   Hold WNS
   ======  ======  ==========  ==========
   func    slow    +0.093      +0.263
   func    fast    +6.078      +0.050
   shift   slow    +0.523      +0.263
   shift   fast    +6.476      +0.050
   mbist   slow    +0.093      +0.263
   mbist   fast    +6.078      +0.050
   ======  ======  ==========  ==========

TNS is 0 everywhere, and every loaded net is annotated from the four SPEF
files. The cut-SPEF fault case still fails it (5,264 drivers
unannotated), and the partition alone with the flow's netlist, whose
diodes are left out, passes with every net annotated. The scan-in paths
from the if_data pads, which failed flat timing on R16 by 1.640 ns, are
now cut by the scan gate in front of each partition's ``scan_in``.

13. Full sign-off run
=====================

The first ``signoff run -j 10 signoff/gemshorn_cdec.toml --record`` was
started beside the gate-level power run and was killed by the machine's
memory limit after 51 minutes (the sign-off process held 18 GB when the
DRC decks had started; its record was not written). The checks that had
ended by then:

.. code-block:: text

   PASS  lock, design, bench 17 of 17, size 2 of 2, placement, structure, antenna
   FAIL  crossings    11 of 12 items passed
         fail other/if_data: if_data, u_core.u_viterbi_0.scan_in, ...: matches no crossing
         that an earlier entry has not taken
   PASS  equiv 6 of 6, coverage 3 of 3, grid 11 of 11, macros 11 of 11
   OPEN  power, ir, gatesim: the final netlist does not build ('wire x=x' at the two
         analog pads, flat.sv: assign n_so364 = n_so364;  // u_pad_n_fuse_pad)
   PASS  parasitics   3 of 3 items passed
   PASS  electrical 28 of 28, slack 60 of 60, corners 15 of 15, mutants 2 of 2
   PASS  exceptions 3 of 3, clocks 27 of 27, constrained 26 of 26, sdc 34 of 34

The crossing that failed is the configuration's own entry for the scan-in
paths from the if_data pads into the partitions: with the scan gate
(``decoder_scan_in = if_data[2:0] & {3{scan_en}}``) case analysis holds
those inputs in the functional modes, so no crossing is left for the entry
to take. The entry was removed. The parasitics check passed, so the
``tool:`` row for the spare tie net that extracted in two pieces on R15
and R16 was removed too; on R19 no net extracts in pieces.

The second run (``-j 12``, alone but for the end of the gate-level power
run) and the third (``-j 6``, alone) were killed the same way when the
DRC decks started: the sign-off process held 18 GB, and the decks' KLayout
processes 9.5, 7.3, 5.3 and 3.6 GB beside a routing tile of 4.5 GB, which
filled the machine's 48 GB (memory sampled every 30 s). The checks of the
third run that ended, on the configuration with the crossing entry
removed:

.. code-block:: text

   PASS  lock, design 14 of 14, size 2 of 2, bench 17 of 17, placement 3 of 3, structure 6 of 6
   PASS  antenna 1 of 1, equiv 6 of 6, coverage 3 of 3, crossings, parasitics 3 of 3
   PASS  electrical 28 of 28, slack 60 of 60, corners 15 of 15, grid 11 of 11, macros 11 of 11
   PASS  exceptions 3 of 3, constrained 26 of 26, clocks 27 of 27, sdc 34 of 34
   OPEN  power 0 of 1, ir 0 of 1, gatesim 12 of 13 (their tool: rows)

Its timing reports, per mode and corner (worst slack over the endpoints of
each kind in sign-off's ``sta.tsv``, ns; TNS is 0 in every cell):

.. table:: Sign-off slack, R19 repair pass 2

   ======  ======  ==========  ==========  ==========  ==========
   Mode    Corner  Setup       Hold        Recovery    Removal
   ======  ======  ==========  ==========  ==========  ==========
   func    slow    +0.093      +0.271      +0.750      +0.914
   func    typ     +4.039      +0.140      +4.187      +0.515
   func    fast    +6.078      +0.050      +6.178      +0.305
   shift   slow    +1.298      +0.272      +0.523      --
   shift   typ     +4.760      +0.140      +4.307      --
   shift   fast    +6.688      +0.050      +6.476      --
   mbist   slow    +0.093      +0.271      +0.750      +0.914
   mbist   typ     +4.039      +0.140      +4.187      +0.515
   mbist   fast    +6.078      +0.050      +6.178      +0.305
   ======  ======  ==========  ==========  ==========  ==========

Setup counts 28,645 endpoints in func (28,719 in shift) with the 12 output
ports, hold 27,811; recovery 12,875 and removal 12,869 (shift times no
removal). The checks that had not ended (drc, lvs, routing, rtl, levels,
goals and mutants; mutants passed in the first two runs) were run on their
own with ``--only`` and ``-j 3`` (section 14). ``scripts/run_signoff.sh``
now gives the chip's run three cores at most.

15. Exit checks, hand-off and planted faults
============================================

On pass 2's final database and netlist, each step through its make target
(``ANALYSIS_THREADS`` and ``EXIT_THREADS`` 2 or 3):

.. code-block:: text

   make gate-power               90 min   workload 185.165 mW, low-rate 155.321 mW, x1.25 = 231.456 mW
     PASS gate_power gate activity VDD: chip 1.4001% (share 1.5%) + partition 0.0665% (share 0.5%) = 1.4666% (limit 2%)
     PASS gate_power gate activity VSS: chip 1.2442% (share 1.5%) + partition 0.0618% (share 0.5%) = 1.3060% (limit 2%)
     ESTIMATE gate_power rtl activity VDD: chip 1.7503% (share 1.5%) + partition 0.1305% = 1.8808%
   make gate-power-faults        133 s    the partition's SPEF with the chip, one decoder's activity
                                          as the chip's, a missing SPEF: each fails
   make analysis-faults          318 s    reset without its FIFO pointer reset, a cut SPEF, a missing
                                          VDD feed point ("VDD has 5 pad feed points, not 6"): each fails
   make handoff                  224 s    32 files, the committed pinout, register map and spare lists
                                          equal to a fresh generation
   make handoff-faults           12 s     10 planted faults, each fails with its message
   make gemshorn_cdec-check-faults 11 s   the faulted floorplan fails its spare and distance checks
   make gds-check-faults         2,708 s  a wrong top cell stops the assembly; an overfilled window
                                          fails the density deck (M3Fil.k, 1 marker)

Pass 2 changed one cell against pass 1, and its gate-level power and IR
figures equal pass 1's to the third decimal. The first try of
``analysis-faults`` ran beside the second sign-off run and was killed by
the memory limit before its IR case; it passed when run again alone.
The spare-fault message "the SPEF leaves 103.0% of the drivers without
parasitics" shows that ``ir_drop.tcl`` counts unannotated and partly
annotated drivers on top of each other, so the share can pass 100%; the
check still fails as it must, and the count is listed as a weakness.

14. Sign-off checks, part 2
===========================

``signoff run -j 3 signoff/gemshorn_cdec.toml --only
drc,lvs,routing,rtl,levels,goals,mutants --out
build/signoff/gemshorn_cdec.rest``, started at 07:42 on the same final
database, alone but for the fault targets of section 15. Its process held
about 15 GB, its first DRC deck 13 to 16 GB; the machine stayed under
39 GB. What had ended when this record was last written:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 6370 s
         note: black boxes, not checked inside: cdec_viterbi (passed in .../signoff/cdec_viterbi/report.json)
   OPEN  routing      5 of 6 items passed, 11247 s
         fail top_layer: 34 nets above Metal5: core_clk on TopMetal2 at 2531.000 3685.000 um, ...
         [open: tool: the check counts port pins ... (its pending row)]

The routing check found every net routed with no open or short; its one
miss is the 34 signal ports on their bond pads on TopMetal2, the
``tool:`` row's case, as on R15 and R16. The DRC decks and the rtl check
were still running when the session ended; their results are not part of
this record.

16. DRC of part 2, the extra rule set, and the whole run's decks
================================================================

Part 2's DRC decks (section 14) had all ended but one when the session
stopped; their reports were read afterwards from
``build/signoff/gemshorn_cdec.rest/drc``. The density deck and the main
rule sets ended with no marker (density, front and wells; the back-end
set had not ended). Of the kit's extra (maximal) rule set, split into six
parts, five found no marker. The sixth found 422:

.. code-block:: text

   Number of DRC errors for maximum rule set: 422      (extra5.log, 2,450 s)
   M2.d  Min. Metal2 area (um2) = 0.144    366 markers
   M3.d  Min. Metal3 area (um2) = 0.144     46 markers
   M4.d  Min. Metal4 area (um2) = 0.144     10 markers

Diagnosis, from the report and the two layouts:

- All 422 markers lie inside the outlines of the three decoder partitions
  (760 x 790 um at x = 370.08, 1,514.88 and 2,659.68 um, y = 370.44 um),
  which sign-off takes as black boxes once their own run has passed DRC
  and LVS on the same GDS. The partition's own run passed the same rule
  set with no marker (build/signoff/cdec_viterbi, extra5: 0).
- Most markers are 0.2 x 0.57 um wire stubs and 0.21 x 0.29 um via pads.
  In the filled GDS (``6_final_filled.gds``), each such stub joins its via
  pad, and with it the router's minimum-area patch: the metal polygon that
  touches each of the 422 markers has at least 0.1459 um2 there (a script
  that merged each layer of the GDS, all levels of hierarchy, in a 3 um
  window around each marker; clipped to the window, so a lower bound). In
  the layout that sign-off writes for its decks (``drc/checked.gds``) the
  partitions keep their metal but not their via cuts, and at the markers
  either the stub or the pad is missing; at the first marker, for example,
  the 0.2 x 0.57 um Metal2 path of net692 at (392.16, 678.59) um is in the
  GDS and not in the checked layout.
- The three partitions are the same cell, yet their marker sets differ
  (145, 134 and 143 markers; 51 to 61 positions shared): the chip's own
  fill and wires over each partition merge with some of the leftover
  pieces and not with others.

The markers are therefore in the layout that sign-off derives, not in the
GDS. The kit's minimum-area rules were applied directly to the filled GDS
with the partitions' layout in it, by a new own check, ``make min-area``
(``scripts/min_area.drc``: rules M1.d and Mn.d, their values read from the
kit's rule table, Metal1 to Metal5 merged over the whole hierarchy outside
the seal ring, KLayout deep mode):

.. code-block:: text

   make min-area                 PASS gemshorn_cdec: 0 markers   (285 s, 2.4 GB, 2 threads)
   make min-area-faults          FAIL M2.d: 1 markers, FAIL M3.d: 1 markers, as it must
                                 (tests/cases/small_metal.py: one 0.2 x 0.3 um island each
                                 on Metal2 and Metal3, in an empty 4 um window; 6 min)

The extra rule set on this die takes about four hours of deck time at
three cores, which together with LVS does not fit a whole run into the
session; a release leaves it out above 10,000 cells. The whole run of
section 17 sets ``extra_rules = false`` in the chip's configuration (its
Decks section, with this reason), so its DRC is the kit's main rule set and
the density deck. The extra rule set's result on R19 is the one above:
five parts clean, the sixth's 422 markers all of the kind diagnosed, none
in the GDS by the own check.

17. Whole sign-off run
======================

``signoff run -j 3 signoff/gemshorn_cdec.toml --record --out
build/signoff/gemshorn_cdec``, started at 12:25 on R19 repair pass 2
(configuration of e13aa13: the extra rule set left out, section 16),
alone on the machine but for the own minimum-area runs of section 16 in
its first 20 minutes. It ended in 12,738 s (212 min) with its verdict; the
machine's memory peaked at 30.9 GB (sign-off's process 16.0 GB, one
density or main-rule deck 9.4 GB, Magic 3.7 GB; a 30 s sample of ``free``
and the largest processes).

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, structure 6/6, antenna, placement 3/3, equiv 6/6,
         crossings 11/11, bench 17/17, grid 11/11, coverage 3/3, parasitics 3/3,
         electrical 28/28, slack 60/60, corners 15/15, macros 11/11, lvs 26/26 (9,858 s),
         exceptions 3/3, clocks 27/27, constrained 26/26, sdc 34/34, mutants 2/2,
         drc 3/3 (12,702 s), levels, goals 2/2
   OPEN  power, ir     the bench does not build: flat.sv:152183: wire x=x (analog pad model)
   OPEN  routing 5/6   top_layer: 34 nets above Metal5 (the ports on their bond pads)
   OPEN  gatesim 12/13 final/build: the same wire x=x
   OPEN  rtl 4/6       1,341 of 12,813 registers, 7 of 2,133 macro inputs differ
         drc note: the kit's extra rules were not run: decks.extra_rules is false
         drc note: not counted: 920 markers inside black boxes, where a bond pad meets its I/O cell
   N/A   frozen, rebuilt, faults; record: 19 figures written to runs/signoff.csv
   SIGNOFF OPEN gemshorn_cdec (not signed off): 25 passed; open: gatesim, rtl, routing, power, ir

Slack per mode and corner, as part 1 (section 13): func and mbist setup
+0.093 ns slow, +4.039 ns typ, +6.078 ns fast, hold +0.271 / +0.140 /
+0.050 ns; shift setup +0.523 / +4.307 / +6.476 ns, hold +0.272 / +0.140 /
+0.050 ns; TNS 0. The bench's figures: 2,005 millicycles a step, frame
latency 14,444 cycles (also with an SDC block arriving during the MSC
decode), low-rate 2,062 millicycles, QPSK SDC at 1/4 4,040 millicycles
(outside the requirement). Die 3,790 x 3,790 um (14,364,100 um2), 107,621
cells placed at the chip level, 83,199 logic cells, 121,665 cells over
both levels. Every open item is on its pending row; the rtl row was
restated with this run's figures: by a reading of its points list (not
a proof), its 312 RTL and 57 netlist registers without a partner are
those that synthesis merged with a copy or removed as constant (the
decoders' three reset synchronisers, merged into one, among them), and
1,723 of its 1,884 listed points lie in the level readers, the inverse
blocks and the FIFOs. The three mutants of the chip level that survive
(15, 17, 26 over all modules; 90, 91, 95 in control logic) are the ones
carried in the README; the check passes on its shares.

The verdict is OPEN, not PASS: the chip is not signed off. What stands
between it and a PASS is the analog pad model (gatesim, power, ir), the
bond pads on TopMetal2 (routing) and the rtl check's differing registers
in the cones of merged ones, all on ``tool:`` rows with the checks that
stand in.
