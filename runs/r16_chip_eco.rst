=====================================================
R16: chip repair against sign-off's parasitics
=====================================================

1. Run
======

R16 starts from R15's final chip database (runs/r15_chip_fresh.rst) and
repairs it in a stage of its own (``make gemshorn_cdec-eco``,
flow/eco/signoff_eco.tcl), whose second pass holds the chip's final
results. A first attempt (R16a) was discarded; pass 1 ran at eight
threads and pass 2 at six. Pass 2 ran from the working tree that became
3d3f97b, in a folder of another name with sign-off's parasitics of pass 1
from a timing run, and the folders were renamed to those of eco.mk
afterwards; ``make gemshorn_cdec-eco`` from a clean build, both passes in
one command, has not been run. The same session ran R15's full sign-off
and its density check.

2. Why the flow's timer missed R15's sign-off misses
====================================================

The flow's final report times R15's worst recovery path (the core reset
synchroniser to banks[2].rd_data[55]/RESET_B, through the same cells and
wires) at -0.06 ns, sign-off at -0.732 ns. Sign-off's parasitics carry a
capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the fast
one; the flow's extraction is 1 pF at both, the files being otherwise the
same size:

.. code-block:: text

   sign-off slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   sign-off typ_1p20V_25C.spef     *C_UNIT 1 PF
   sign-off fast_1p32V_m40C.spef   *C_UNIT 0.88 PF
   flow     6_final.spef           *C_UNIT 1 PF

On that path the reset fanout tree's fanout2404, a buf_1, drives 358 fF
at sign-off and 320 fF in the flow (1.74 ns against 1.50 ns). Read with
``read_spef -corner`` in the repair's session, sign-off's two files give
exactly sign-off's figures: -0.732 ns setup and recovery, -0.082 ns hold,
and the failing pins (R16 report-only run, ``make
gemshorn_cdec-eco-report``).

3. The repair
=============

The repair reads the final database and sign-off's slow and fast
parasitics, then:

- gives each net that misses the slew or capacitance limit a stronger
  driver of the same function (buf_1 to buf_4, sdfrbpq_1 to sdfrbpq_2),
  or a buf_8 at the driver where none exists (SRAM outputs, o21ai_1);
- sizes up the cells of the failing setup and recovery paths
  (``repair_timing -sequence sizeup``), and adds hold delay cells;
- takes row fill out only within 25 µm and two rows of the 46 new or
  resized cells, legalises them with every other cell locked, and fills
  the gaps again (4,241 fill cells; the post-route hook of the route stage
  takes out all fill, about 230,000 cells);
- routes the nets of the changed cells again, and the spare tie net that
  sign-off found in two pieces (spare_16_tielo_0_out);
- in a second session, repairs antennas with fill taken out only beside
  the failing gates, and draws the pad straps again where the floorplan
  generator has changed them (section 5).

.. code-block:: text

   before   setup WNS -0.732 ns, TNS -45.635 ns; hold WNS -0.082 ns; 62 pins over the slew or capacitance limit
   limits 1 setup WNS -0.355 ns, TNS -0.700 ns; hold WNS -0.082 ns; 34 pins over the slew or capacitance limit
   sized    setup WNS 0.053 ns, TNS 0.000 ns; hold WNS -0.082 ns; 34 pins over the slew or capacitance limit
   hold     setup WNS 0.053 ns, TNS 0.000 ns; hold WNS 0.071 ns; 34 pins over the slew or capacitance limit

Of the 34 pins left, 14 are the output pads' pins, which face the board
and which sign-off does not judge for slew; the rest are on nets that got
a buffer, whose old wire's parasitics the timer keeps until they are
routed and extracted again. Of the 62 pins before, 48 are sign-off's
slow, typical and fast misses and 14 the same pad pins.

4. First attempt: the incremental global route detoured the repaired nets
=========================================================================

The first attempt (R16a) routed the repair to no violation, but sign-off
on its final database (``--only parasitics,slack,electrical``) found setup
-0.939 ns on u_bank_mbist.fail, 10 slew and 7 capacitance pins, and
flight_tag[16] of level 1 at 1,148 fF against the 600 fF of an
sdfrbpq_2. The incremental global route, started on the routed database,
loads every net's guides as usage and then sees congestion that the route
stage did not (GRT-0115), so it sent the long nets of the repair round
the die.

.. table:: Guides and wire of repaired nets, R15 against the first attempt

   ===================  ==========  ==========  ===========  ================
   Net                  Pins' HPWL  R15 guides  R16a guides  Wire, R15 / R16a
   ===================  ==========  ==========  ===========  ================
   flight_tag[16], L1   918 µm      1,750 µm    7,654 µm     1,345 / 5,483 µm
   net10078             692 µm      1,022 µm    --           803 / 3,041 µm
   ===================  ==========  ==========  ===========  ================

The guide and wire lengths were read with a probe script on R15's and
R16a's final databases (not committed); the net10078 guides of R16a were
not read. Setting the global router's layer adjustments to zero for the
repair did not help (guides of 6,854 µm for flight_tag[16], from the
stage's detour report of that try, whose log was overwritten). Pass 1 keeps the route
stage's guides of each net that is routed again and gives them back
beside the new ones, so that the detailed router can take the old
corridor while the new guides still reach moved and new pins. The repair's
global route still detoured 14 of 108 nets, but the wires came out as
before: flight_tag[16] 1,358 µm, net10078 815 µm, req_addr[0] of level 2
1,156 µm (R15 1,139 µm). The first routing iteration had 852 violations
(first attempt 1,743), and the repair routed clean in 24 minutes.

In the first attempt the detailed router's second run in the repair's
session stopped with DRT-0352 (congested guides); the same database read
in a new session routed, so the antenna rounds run in a session of their
own. OpenROAD reads its script while it runs, so the script was edited
only between sessions after one edit broke a running session (pass 1's
repair session, after it had written its routed database).

5. Pad straps
=============

R15's full sign-off found TopMetal2 straps from the core supply pads to
the ring up to 60 µm wide (Slt.c.TM2: TopMetal2 over 30 µm needs slits)
and, where a pad strap's TopVia2 array overlapped pdngen's array at a core
strap of the same net on another cut grid, merged cuts of odd size and
spacing (TV2.a and TV2.b, 84 each). The floorplan generator now cuts each
strap into fingers of at most 28 µm with 5 µm gaps, centres one finger on
any core strap of the same net, and leaves pdngen's band out of its own
arrays. The repair's second session draws the new straps in place of the
old ones, since they lie on TopMetal1 and TopMetal2, which no signal
uses; a chip built from its floorplan gets them directly. The power
sources of sign-off's configuration moved with them.

6. Passes and results
=====================

Pass 1 took 62 failing pins, -0.732 ns of recovery and -0.082 ns of hold
to the figures of section 3 and routed 93 nets again; its antenna session
placed 2 diodes for one net and drew the new pad straps. Sign-off's
timing on its final database:

.. code-block:: text

   FAIL  slack        60 of 61   nothing fails under the pending row gemshorn_cdec:slack: remove the row
                                 (setup +0.052686 ns, hold +0.071536 ns; recovery +0.28071 ns in report.json)
   OPEN  electrical   16 of 28   slow: 1 slew pin (wire9351/A 2.53 ns, at most 2.507),
                                 4 capacitance pins (banks[0] A_DOUT[47] 81.23 fF, at most 64)

The SRAM outputs were left because the first version counted each
driver once, and a macro drives many nets (fixed: buffers now count by
driver pin). Pass 2 read sign-off's parasitics of pass 1, without
margins: it sized one flop, buffered three SRAM outputs and one nand2b_2
net, and routed 10 nets again (144 violations at the first iteration, 0
at the end, no antenna violation).

.. code-block:: text

   PASS  slack        60 of 60   setup +0.052681 ns, hold +0.072703 ns
   FAIL  electrical   28 of 29   nothing fails under the pending row gemshorn_cdec:electrical: remove the row
   OPEN  parasitics    0 of 3    spare_16_tielo_0_out in two pieces, as before

.. table:: Sign-off on the chip, R15 against R16

   ==========================  ==================  ==================
   Item                        R15                 R16 (pass 2)
   ==========================  ==================  ==================
   Setup, func/mbist slow      -0.355 ns, 2 ends   +0.053 ns
   Recovery, func/mbist slow   -0.732 ns, 137 ends met
   Hold, fast                  -0.082 ns, 3 ends   +0.073 ns
   Slew pins, slow             30                  0
   Capacitance pins, slow      18                  0
   Utilisation, own check      53.4%               53.4%
   Spares, own check           2.12%               2.11%
   ==========================  ==================  ==================

The project's floorplan checks pass 41 of 41 on pass 2's database
(``make gemshorn_cdec-scripts``: spares 1,197 of 56,605 instances,
farthest flop 170.9 µm). The density deck finds 0 markers on pass 1's
filled GDS. The full sign-off runs are in section 7.

7. Full sign-off
================

R15's final database was signed off in full at the start of the session
(``signoff run``, six threads, 5,206 s). It left slack, electrical and
parasitics (section 2) and DRC at the pad straps (section 5: 9
Slt.c.TM2, 84 TV2.a, 84 TV2.b) open under their pending rows, and failed
the routing check's top layer, gatesim, power, IR, rtl, record (runs/
signoff.csv had no chip row) and LVS, which failed only on R13's pending
row, since its 26 items passed; that row went.

The final database of pass 2 was signed off in full (``signoff run
--record``, eight threads, 4,006 s), with the 6_final_filled.gds written
by ``make gemshorn_cdec-gds``:

.. code-block:: text

   PASS  lock, design, bench 17/17, structure, placement, crossings, equiv, antenna,
         electrical 28/28, slack 60/60, corners, coverage, clocks, constrained, sdc,
         exceptions, grid 11/11, macros 11/11, mutants, lvs 26/26, levels, goals
   FAIL  drc          3 of 4   nothing fails under the pending row gemshorn_cdec:drc: remove the row
   OPEN  size         42808 cells (at most 37500)
   OPEN  routing      top_layer: 34 nets above Metal5 (the ports on their bond pads)
   OPEN  gatesim      12 of 13 (final netlist does not build: wire x=x at the analog pads)
   OPEN  power, ir    the bench does not build, same cause
   OPEN  rtl          4 of 6 (1,319 registers, 5 A_BIST_EN pins; 1,987 s)
   OPEN  parasitics   spare_16_tielo_0_out in two pieces
   SIGNOFF FAIL gemshorn_cdec (not signed off): 22 passed; failed: drc; open: gatesim,
         size, rtl, routing, power, ir, parasitics

DRC is clean on the whole die; the only failing item is the pending row
that R13's density misses had left, which is now removed, so the verdict
with the present rows would be OPEN. That was not run again. The run
wrote the chip's figures to runs/signoff.csv. Pass 1's full sign-off was
stopped during its DRC, once pass 2 was ready; up to then it had passed
the same checks as pass 2 but electrical and found the same open items.

The own checks on pass 2's database: floorplan, pad, keep-out
and spare targets 41 of 41; scan shift through all eight chains of the
final netlist; IR at 1.25 times the bench power VDD 1.390% and VSS
1.307% against the chip's share of 1.5% (RTL-activity power, an
estimate); the four-state reset check (102 chip signals, 2,504 in the
partition); flat timing, which meets hold everywhere and shift setup but
misses func and mbist setup by 1.640 ns at slow and 0.246 ns at fast on
the scan-in paths into the partitions (section 8), and fails on the split
tie net. The planted faults of the IR, reset and flat-timing scripts still
fail them (``make analysis-faults``).

8. Open after R16
=================

- The partitions' scan_in pins have no scan gate, so the flat run holds
  the if_data pads' paths to each partition's first scan flop to the
  10 ns crossing bound in the functional modes (-1.640 ns); sign-off,
  reading the partition's view, passes them.
- The flow's own timer still reads nominal capacitance at both corners,
  so the route stage's repairs miss what sign-off finds, and the repair
  stage has to follow; the flat timing reads the same nominal SPEF.
- The pad straps of R16 were drawn into R15's routed database. A chip
  built from the changed floorplan generator has not been run.
- The tool rows (gatesim, power, IR, rtl, parasitics), the size limit and
  the routing check's top layer stay in signoff/pending.
