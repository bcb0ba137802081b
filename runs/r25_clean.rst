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

   [INFO DRT-0199]   Number of violations = 60035.     (iteration 0, as in R24)
   [INFO DRT-0199]   Number of violations = 30097.     (iteration 1, as in R24)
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

6. Post-route hook and final stage
==================================

.. code-block:: text

   route_eco: 221 cells new, moved or resized; 65 of 167 nets unrouted for the repair
   [INFO GRT-0015] Inserted 188 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   route_eco: after  setup WNS 0.156 ns, TNS 0.000 ns; hold WNS 0.023 ns
   post_detail_route: antenna round 1    12 nets over the ratio, 23 diodes
   post_detail_route: antenna round 2     2 nets, 10 diodes
   [INFO ANT-0002] Found 0 net violations.
   Took 7710 seconds: source .../flow/common/post_detail_route.tcl

The routing ECO (15:09 to 16:10, 5_2_route_eco.odb) kept setup and
hold met through its rerouting (+0.156 ns, +0.023 ns); two antenna
rounds, each a detailed-routing pass ending with 0 violations, left no
net over the ratio, and the hook took 7,710 s (R23's 9,844 s included
its final stage). The final stage wrote 6_final.odb at 17:18:24; the
chip's step passed at 17:47:44 (16,711 s with synthesis). Its report
(reports/6_finish.rpt, the flow's extraction):

.. code-block:: text

   tns max 0.00
   worst slack max 0.15
   core_clk period_min = 9.85 fmax = 101.50
   if_clk period_min = 17.95 fmax = 55.71
   ring_clk period_min = 29.83 fmax = 33.53
   max slew violation count 31
   max fanout violation count 19
   max cap violation count 19
   setup violation count 0
   hold violation count 0
   Design area 5190998 um^2 56% utilization.

Setup and hold are met at the final stage (worst hold path +0.02 ns),
where R23's final stage missed setup by 0.10 ns. Of the 31 slew pins,
14 are the output pads' board load (sign-off's macro-pin limits), 15
are bank inputs (data and BIST data up to 0.16 ns over the macros' 0.60
ns, and bank 0's A_BIST_EN) and 2 are standard-cell inputs (a gate and a diode);
the 19 capacitance pins are the 14 pads and five bank outputs (A_DOUT
of banks 2, 3 and 5, up to 0.01 pF over 0.06 pF). These and the fanout
of diode-loaded nets are the repair passes' work (make
gemshorn_cdec-eco-pass1, -pass2), which began at 17:47:44.

The layout picture of the final stage's database, written by ``make
gemshorn_cdec-picture`` on a copy of it
(``CHIP_PICTURE_RUN=/var/cache/gemshorn-r25/picture
CHIP_PICTURE_STAGE=6_final``), was committed as
``r25_chip_final_stage.png``; the final database's picture replaced it
(section 11).

7. The repair's bank-output buffers on R25's final stage
========================================================

The repair's macro-buffer test, given the five bank outputs that R25's
final stage leaves over their capacitance limit, on a copy of that
database (17:43 to 17:47 UTC)::

   make eco-macro-buffer-test ECO_TEST_ODB=.../6_final.odb ECO_TEST_PINS='*banks*2*.u_bank.u_macro A_DOUT[2] *banks*3*.u_bank.u_macro A_DOUT[53] *banks*3*.u_bank.u_macro A_DOUT[51] *banks*3*.u_bank.u_macro A_DOUT[56] *banks*5*.u_bank.u_macro A_DOUT[54]'

.. code-block:: text

   pin                       buffer start clear of the bank   started on the pin (fault case)
   banks[2] A_DOUT[2]        15.3 um from the pin, PASS       47.1 um, FAIL
   banks[3] A_DOUT[53]       18.9 um, PASS                    127.3 um, FAIL
   banks[3] A_DOUT[51]       15.2 um, PASS                    148.0 um, FAIL
   banks[3] A_DOUT[56]       20.9 um, PASS                    97.4 um, FAIL
   banks[5] A_DOUT[54]       15.3 um, PASS                    114.3 um, FAIL

So on R25's own layout the mended start point keeps each buffer within
30 um of its pin, and the start on the pin (``make
eco-macro-buffer-test-fault``, which must fail and did) lands them 47 to
148 um away, as R23's first pass did. The pins were given on the command
line; the make file's default pins are still R23's.

8. First repair pass, and where this part ends
==============================================

``make gemshorn_cdec-eco-pass1`` (the chain's step gemshorn_cdec_eco1)
began at 17:47:44. On sign-off's extraction of the final stage, read per
corner (logs/6_eco.log of build/gemshorn_cdec_eco):

.. code-block:: text

   before   setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.023 ns; 36 pins over the slew or capacitance limit
   limits 1 setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.023 ns; 20 pins over the slew or capacitance limit
   sized    setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.023 ns; 20 pins over the slew or capacitance limit
   hold     setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.051 ns; 20 pins over the slew or capacitance limit
   signoff_eco: 19 of 36 nets unrouted for the repair
   signoff_eco: 1 of 36 nets routed again with a detour
   [INFO DRT-0199]   Number of violations = 0.

Its first round buffered, among others, the four bank outputs of banks 2
and 3 that the final stage left over their capacitance limit
(A_DOUT[2], [51], [53], [56]). The pass's rerouting had ended with 0
violations at 18:32 UTC, and its antenna rounds, final report and GDS
were running when this part ended for the session's landing; where the
buffers landed and the pass's own report are read from its database in
the next part.

Beside it, the gate-level IR drop on the final stage's database, as a
look ahead of the final database's (``make gate-power
EXIT_CHIP_RUN=build/gemshorn_cdec
EXIT_CHECKS=/var/cache/gemshorn-r25/preview EXIT_THREADS=3``, from
17:47:16): both activity runs passed on the netlist (gate activity in
2,056 s); its power and IR steps were cut with this part, so it gives no
figure.

A later session resumes with ``make signoff NUM_CORES=12
SIGNOFF_RESUME=1`` in the same clone (/var/cache/gemshorn-r25/src) after
``git pull``: the commits after 093d8eb change records, the README and
the picture only, so the partition steps and the chip's final step are
kept, and the chain starts again at the first repair pass.

9. Second part: the resume
==========================

The machine and the clone survived the session change. At 18:49:05 UTC
on 25 December, ``git pull`` took the clone from 093d8eb to d60ab32 (a
clean tree; records, the README and the picture changed) and ``make
signoff NUM_CORES=12 SIGNOFF_RESUME=1`` started the chain's second part
(log /var/cache/gemshorn-r25/part2.log). It kept five steps from 093d8eb
and started again at the first repair pass, from the final stage's
database:

.. code-block:: text

   PASS cdec_viterbi_views (kept from commit 093d8ebe8984fc35e38dd8588fc31de086b0f84e: nothing it reads changed since)
   PASS cdec_viterbi_signoff (kept from commit 093d8ebe8984fc35e38dd8588fc31de086b0f84e: nothing it reads changed since)
   PASS cdec_viterbi_scripts (kept from commit 093d8ebe8984fc35e38dd8588fc31de086b0f84e: nothing it reads changed since)
   PASS cdec_viterbi_scan (kept from commit 093d8ebe8984fc35e38dd8588fc31de086b0f84e: nothing it reads changed since)
   PASS gemshorn_cdec_final (kept from commit 093d8ebe8984fc35e38dd8588fc31de086b0f84e: nothing it reads changed since)

This is the first resume across commits on a real run (the rule had been
tried with stub steps only).

10. First repair pass
=====================

The step gemshorn_cdec_eco1 passed at 19:44 UTC (3,297 s). On sign-off's
extraction of the final stage (logs/6_eco.log of
build/gemshorn_cdec_eco) it read the figures of section 8 again: before
setup WNS +0.148 ns, TNS 0, hold WNS +0.023 ns, 36 pins over the slew or
capacitance limit; after limits, sizing and 4 hold buffers setup
+0.148 ns, hold +0.051 ns, 20 pins (the 14 output pads' board load and
six more that sizing left). It buffered the five bank outputs that the
final stage left over their capacitance limit (bank 2 A_DOUT[2], bank 3
A_DOUT[51], [53], [56], bank 5 A_DOUT[54]), took out 5,998 fill cells
around 33 cells, and routed 19 of 36 nets again (one with a detour,
net11311: guides 2,851 um against a half perimeter of 1,155 um); detailed
routing ended with 0 violations. Its antenna session found 0 net and 0
pin violations.

Where the five bank-output buffers landed, read from the pass's
6_final.odb by a look script (centre of the buffer to the centre of the
macro pin, Manhattan; a look, not a check):

.. code-block:: text

   banks[2] A_DOUT[2]   20.1 um
   banks[3] A_DOUT[51]  20.2 um
   banks[3] A_DOUT[53]  17.7 um
   banks[3] A_DOUT[56]  25.9 um
   banks[5] A_DOUT[54]  16.4 um

The pass logged the five buffers at the places the macro-buffer test
gave them in section 7 (for instance bank 2's at (503.04, 2717.82) um;
the test measures 15.2 to 20.9 um to the pin by its own rule). R23's
first pass had put such a buffer 137 um away; the mend of
signoff_eco::clear_of_block holds in a whole repair pass.

The flow's final report of the pass (reports/6_finish.rpt, the flow's own
extraction): TNS 0, worst slack +0.15 ns; 14 slew and 14 capacitance
pins, all the output pads' board load; 19 pins over the flow's fanout
limit of 8 (9 to 16 loads; the flow's figure, not one of sign-off's
limits); design area 5,191,392 um2, 56%.

11. Second repair pass
======================

The step gemshorn_cdec_eco2 passed at 20:27:52 UTC (2,630 s). On
sign-off's extraction of the first pass's database it found nothing to
repair:

.. code-block:: text

   before   setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.052 ns; 14 pins over the slew or capacitance limit
   sized    setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.052 ns; 14 pins over the slew or capacitance limit
   hold     setup WNS 0.148 ns, TNS 0.000 ns; hold WNS 0.052 ns; 14 pins over the slew or capacitance limit
   signoff_eco: 0 of 0 nets unrouted for the repair

The 14 pins are the output pads' board load. The pass's incremental
detailed routing still ran over the whole design: its first iteration
read 62 violations in routes that this pass had not changed, and it ended
with 0 (the first pass's router had also ended with 0; which shapes the
62 were is not written by the router at that iteration and was not
read). Antenna: 0 net and 0 pin violations.

The flow's final report of this final database (reports/6_finish.rpt of
build/gemshorn_cdec_eco2): setup violation count 0, TNS 0, worst slack
+0.15 ns; hold violation count 0; 14 slew and 14 capacitance pins, all
output pads; 19 pins over the flow's fanout limit of 8; design area
5,191,392 um2, 56%.

The layout picture of the final database, written by ``make
gemshorn_cdec-picture`` on a copy of it
(``CHIP_PICTURE_RUN=/var/cache/gemshorn-r25/picture2
CHIP_PICTURE_STAGE=6_final``), is ``r25_chip_final.png``; it shows no
change from the final stage's at its scale.

12. The rtl stand-in's final part, and the macro-buffer test's pins
===================================================================

The rtl stand-in's part on the final database (the Makefile's second
half of ``make rtl-stand-in``, run by hand in the clone:
``signoff run -j 2 signoff/gemshorn_cdec.toml --only equiv -D
run=build/gemshorn_cdec_eco2``, then ``scripts/check_passed.py`` on its
report) passed at 20:32 UTC: equiv 6 of 6 items (48 s; sign-off notes
that it compared with scan_en = 0 only), check_passed PASS. With the
first part (section 4) the stand-in has both parts on R25.

The macro-buffer test now names R25's five over-limit bank outputs by
default (flow/eco/eco.mk, ECO_TEST_PINS; a commit after the R25 clone's
d60ab32, so that the clone's chain does not take it). Run in the working
tree on a copy of R25's final stage (``make eco-macro-buffer-test
ECO_TEST_ODB=/var/cache/gemshorn-r25/picture/6_final.odb``): 5 of 5 pass,
15.2 to 20.9 um; ``make eco-macro-buffer-test-fault`` with the same
database fails all five with 47.1 to 148.0 um, as it must; the figures of
section 7 again.

13. The lanes: GDS, minimum area, IR drop and reset check
=========================================================

From 20:27:52 the chain ran its two lanes side by side (as
scripts/run_signoff.sh lays them out). Figures from build/checks/ of the
clone:

.. code-block:: text

   gemshorn_cdec_scripts  PASS   27 s
   gemshorn_cdec_gds      PASS 2,743 s   fill and assembly 837 s; density deck: 0 markers in 6_final_filled_density.lyrdb
   gemshorn_cdec_min_area PASS   239 s   0 markers in 6_final_filled_min_area.lyrdb (the kit's M1.d, Mn.d on the whole hierarchy)

The IR drop on the final database (``make analysis``, its gate_power
part: scripts/gate_power.py on build/gemshorn_cdec_eco2 with the
partition's final run, 3 threads; gate activity 1,709 s). Both runs pass
on the final netlist with their decode lines and windows as at RTL; the
gate-level activity covers 103,940 of 103,950 driven nets of the chip
(100.0%) and 15,662 of 15,749 in each partition (99.4%); the chip's SPEF
leaves 3,388 drivers (3.3%) unannotated. Power at the typical corner,
from zero-delay activity:

.. code-block:: text

   gate POWER workload dut 186.535 mW
   gate POWER lowrate dut 156.626 mW
   gate POWER chosen workload dut: 186.535 mW, scaled by 1.25 to 233.168 mW
   gate POWER applied to the grid: 229.755 mW
   gate POWER chosen workload u_viterbi_2: 16.582 mW, scaled by 1.25 to 20.728 mW
   PASS gate_power gate activity VDD: chip 1.4117% (share 1.5%) + partition 0.0665% (share 0.5%) = 1.4782% (limit 2%)
   PASS gate_power gate activity VSS: chip 1.4028% (share 1.5%) + partition 0.0618% (share 0.5%) = 1.4646% (limit 2%)
   ESTIMATE gate_power rtl activity VDD: chip 1.8230% (share 1.5%) + partition 0.1305% (share 0.5%) = 1.9535% (limit 2%)
   ESTIMATE gate_power rtl activity VSS: chip 1.7593% (share 1.5%) + partition 0.0869% (share 0.5%) = 1.8462% (limit 2%)

The grid is fed only from the six core VDD and six core VSS pads (the
feed points of floorplan_sources.toml, held to their pads' straps by the
floorplan check). The chip meets its 1.5% share on the final database
with 0.088% (VDD) and 0.097% (VSS) to spare, and the sum meets 2%. The
figure rests on typical-corner power and zero-delay gate activity (no
glitch power), so it is an estimate in that sense, like every IR figure
of the project; the RTL-activity figure beside it is over the share and
is printed as an estimate only. R23's final stage of b9cc109 read 1.403%
and 1.389%.

The four-state reset check on the final netlists: chip 102 signals
(95 unknown before the reset), partition 2,504 (2,498 unknown before),
all known for 200 core cycles after the release: PASS.

Lane B's other steps (build/checks/ of the clone):

.. code-block:: text

   gemshorn_cdec_scan  PASS  741 s   all 8 chains: 2,489 x 3, 3,944 x 3, 253, 815 flops
   analysis            PASS 3,160 s  gate power and IR (above), reset check, flat timing
   mbist_gate          PASS  289 s   MBIST PASS: 9 macros, 10,251 core cycles
   faults              PASS 1,293 s  each own check of the lane fails on its planted fault

Flat timing on the final database with the partition's netlist and SPEF
in each copy (every loaded net annotated from 4 SPEF files): func and
mbist setup +0.150 ns slow, +6.176 ns fast; shift setup +1.784 ns slow;
hold +0.243 ns slow, +0.056 ns fast in every mode; TNS 0 everywhere. The
floorplan check (gemshorn_cdec_scripts): utilisation 53.1% of
8,931,578 um2 (at most 54.0%), spares 2,331 of 106,609 instances
(2.19%), farthest flop 160.2 um from a cluster, keep-out free of cells
and wires, 64 pads with 6 core VDD and 6 core VSS, 12 feed points. The
faults step's planted cases failed as they must, among them a cut scan
link (chain 5 broken), the reset check's fault (12,800 unknown samples),
a stuck SRAM bit (MBIST FAIL: 2 failures) and the IR script with too
little activity or a missing SPEF.

14. Whole sign-off run
======================

Lane A's ``signoff run -j 3 signoff/gemshorn_cdec.toml --out
build/signoff/gemshorn_cdec`` (step gemshorn_cdec_signoff, 21:21 to
23:40 UTC, 8,351 s; the machine's memory in use peaked at 32.7 GB with
lane B beside it, by the one-minute sampler) on the final database of
build/gemshorn_cdec_eco2, signoff 1.6d:

.. code-block:: text

   PASS  design       14 of 14      PASS  slack        60 of 60
   PASS  size          2 of 2       PASS  corners      15 of 15
   PASS  placement     3 of 3       PASS  electrical   28 of 28
   PASS  antenna       1 of 1       OPEN  power         0 of 1
   PASS  structure     6 of 6       OPEN  ir            0 of 1
   PASS  equiv         6 of 6       PASS  clocks       27 of 27
   PASS  crossings    11 of 11      PASS  constrained  26 of 26
   PASS  bench        17 of 17      PASS  exceptions    3 of 3
   PASS  grid         11 of 11      PASS  sdc          34 of 34
   PASS  macros       11 of 11      PASS  lvs          26 of 26
   PASS  coverage      3 of 3       PASS  drc           3 of 3
   PASS  parasitics    3 of 3       OPEN  routing       5 of 6
   PASS  mutants       2 of 2       OPEN  gatesim      12 of 13
   PASS  levels        1 of 1       OPEN  rtl           4 of 6
   PASS  goals         2 of 2       FAIL  record       20 of 21
   N/A   rebuilt, lock, frozen, faults
   SIGNOFF FAIL gemshorn_cdec (not signed off): 24 passed; failed: record; open: gatesim, rtl, routing, power, ir; not applicable: lock, frozen, rebuilt, faults

Slack in func, shift and mbist at slow, typ and fast: setup +0.150 ns
(func and mbist, slow), +1.784 ns (shift, slow); hold +0.056 ns (fast),
+0.243 ns (slow); electrical 28 of 28 (the 14 output pads' pins are
held to their delay tables' range, as sign-off lists them); DRC: 0
markers on the kit's main rules and the density deck, the 920 bond-pad
markers inside the kit's I/O cells not counted, the extra rule set not
run (``extra_rules`` false above 10,000 cells); LVS 26 of 26. Sign-off's
figures: 178,480 cells in synthesis (12,900 registers), cell area
1,806,515 um2, utilisation 55.8% of the core with the macros, wire
length 7,788,290 um, 867,648 vias, 0 router violations, 122,415 timed
endpoints, 31 exceptions over 31,020 endpoints.

The five open checks are the chip's ``tool:`` rows of signoff/pending,
each with the same cause as on R19: gatesim and power/ir stop where the
final netlist does not build (flat.sv line 152,343, 'wire x=x', the
analog pad model); routing's top_layer counts the 34 signal ports at
their bond pads on TopMetal2; rtl reports 2,881 of 12,908 registers and
7 of 2,133 macro inputs (rst_n of decoders 1 and 2, A_BIST_EN of five
banks) as differing on the final netlist, where R19's read 1,341
registers. The stand-ins ran on R25: the rtl stand-in's two parts
(sections 4 and 12), the own gate-level runs and IR (section 13), scan
shift and memory BIST on the final netlist, and the floorplan check's
routing layers (0 signal nets above Metal5).

The one failure is the record check: ``fail excepted_endpoints: 31020,
recorded as 30922 (within 0.02)``; runs/signoff.csv holds R19's figures,
and R25's RTL has more registers under the same 31 exceptions. The other
20 figures lie within their bounds of R19's. lock is N/A because the
clone's folder has no locked files beside it; ``signoff lock`` in the
working tree reads LOCK PASS (0 of 2 locked files missing or changed).

Lane A's next step, ``make handoff`` (116 s), failed on the chip's
spare-cell list: ``FAIL handoff: doc/spare_cells_gemshorn_cdec.csv
differs from the final databases``. The clone's commit, d60ab32, carries
R19's list (2,310 spare cells), and R25 has 2,331; the list was written
again from R25's final database in cffb320 (section 15).

15. After the chain: the record figure and the hand-off
=======================================================

The record check's failing figure was written again from R25's final
database: ``signoff run -j 3 signoff/gemshorn_cdec.toml --only
exceptions --record`` in the clone (23:39 to 23:50 UTC, 10 min 46 s):
exceptions 3 of 3 passed, ``3 figures were written to runs/signoff.csv,
not compared`` (exceptions 31, excepted_endpoints 31,020, max_delays_ns
10). Only excepted_endpoints changed (30,922 -> 31,020; 2993df2); the
other figures of runs/signoff.csv stay R19's, which R25's whole run found
within their bounds. No whole sign-off run has been made since, so the
whole run's verdict on R25 stands as SIGNOFF FAIL (record) until one is.

The chip's spare-cell list was written again from R25's final database
(scripts/spare_list.py, cffb320: 2,331 spare cells in 111 clusters; the
pinout, the register map and the partition's list written from R25's
final databases equal the committed ones). With the clone pulled to
2993df2, ``make handoff`` passed (2 min 1 s, 23:55 UTC): 32 files in
build/handoff, every document equal to its fresh generation, the chip's
SPEF taken from sign-off's extraction of the final database.

16. The chain's end
===================

The chain's second part ended at 00:10:47 UTC on 26 December (5 h 21 min
of wall time from the resume; make signoff exits 1):

.. code-block:: text

   PASS gemshorn_cdec_eco1 (3297 s)        PASS analysis (3160 s)
   PASS gemshorn_cdec_eco2 (2630 s)        PASS mbist_gate (289 s)
   PASS gemshorn_cdec_scripts (27 s)       PASS faults (1293 s)
   PASS gemshorn_cdec_scan (741 s)         FAIL gemshorn_cdec_signoff (8351 s)
   PASS gemshorn_cdec_gds (2743 s)         FAIL handoff (116 s)
   PASS gemshorn_cdec_min_area (239 s)     PASS faults_gds (1926 s)
   15 passed (5 of them kept from an earlier part), 2 failed

faults_gds: the density deck fails an overfilled GDS (M3Fil.k, 1
marker), min-area fails the planted Metal2 and Metal3 islands (M2.d,
M3.d), and each hand-off generator and the hand-off itself fail their
ten planted faults with the listed messages. The two failures are those
of sections 14 and 15: the record figure, renewed afterwards, and the
stale spare-cell list, after whose regeneration ``make handoff`` passed.
The step times add up to about 10 hours for the whole chain on this
machine (partition 1,129 s, chip to its final stage 16,711 s, the rest
above).
