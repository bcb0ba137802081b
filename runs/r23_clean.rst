..
   ==========================================================================
   r23_clean.rst : the changed decode control, rebuilt from a clean checkout
   ==========================================================================

=================================================
R23 decode control and IR feed points, new layout
=================================================

1. Run
======

Three faults found after R19 change the chip. Two are in the decode
control, and their mends are in 4b54975:

- A decode whose level 0 has no information bit (``STEPS_A`` and
  ``STEPS_B`` of 0, the reset values) never ended. Decoder 0 then gives no
  word, and the output packer waited for its last one, so ``STATUS`` read
  0x0008 for good and only a reset recovered the chip. The packer now
  takes level 0 as done at the start of such a decode, for MSC and SDC.
- A complete frame that fell due while one decode ran and another waited
  was counted in ``FRAMES_SKIPPED``, because the sequencer held a single
  waiting MSC decode. It now queues up to six, each holding its region
  busy, and a waiting SDC block goes after the frames due before it.

The bench gained two runs, each seen to fail on the earlier RTL and to
pass on the mended one (chained onto two existing runs, since sign-off
allows twelve):

.. code-block:: text

   run           earlier RTL (b9cc109's bench on a26af69's RTL)            mended RTL
   empty_level   BENCH FAIL (11 errors): register 03 reads 0000,          BENCH PASS, 4 decodes
                 expected 0003; register 02 reads 0008, expected 0000;    of 2 bytes, 0 wrong
                 register 06 reads 0000 after 10 reads, expected 0001
   frame_queue   BENCH FAIL (12 errors): register 03 reads 0002,          BENCH PASS, decodes 0 to
                 expected 0006; register 04 reads 0004, expected 0000;    10 in the order due,
                 decode 8 byte 0: got tag 1 83, expected tag 3 d5         0 wrong

On the mended RTL, ``signoff run --only lock,design,bench,coverage,mutants``
of the chip passes: bench 17 of 17 items (the runs take 40 s together),
coverage 3 of 3, mutants 2 of 2 (546 s at seven cores).

The third fault is in the IR-drop feed. The twelve feed points of
``[power] sources``, which sign-off, ``make gate-power`` and ``make
ir-drop`` read, were those of the 3,490 um die and were never moved when
the die grew to 3,790 um. None lay on its pad's strap, and the east and
north points lay inside the core, so R19's IR figures (chip VDD 1.400%)
fed the core grid directly and left out the pad straps, the core ring and
the outer grid. a0e1d72 takes the points from the present floorplan
(``floorplan_sources.toml``) and makes the chip's floorplan check fail
where a point is off its pad's strap (item ``pads/sources``). On the
chip's floorplan database of the working tree:

.. code-block:: text

   PASS pads/sources: 12 feed points from signoff/gemshorn_cdec.toml
   FAIL pads/sources: 12 feed points from tests/cases/floorplan_faults_chip_sources.toml,
        VDD TopMetal2 (314.29, 595.44) on no VDD strap; VDD TopMetal2 (314.29, 2762.5) on no
        VDD strap; VDD TopMetal2 (3175.75, 2335.44) inside the core; ...

No routed database of R19 or R22 was left on the machine, so the mends go
into a new layout rather than an ECO. R23 is ``make signoff
NUM_CORES=12`` in a fresh clone of b9cc109 with an empty build folder,
started 21:49:17 UTC on 24 December, on the same pinned twelve threads as
R21 and R22. It runs in parts: where a session's end cuts it, the next
session resumes with ``make signoff NUM_CORES=12 SIGNOFF_RESUME=1`` in the
same clone and build folder, if the machine keeps them.

Beside it, a CI dry run of b9cc109 (``bash .ci/run`` in another fresh
clone, an empty HOME, CI=true and only the tool paths in its environment,
at the lowest priority): 16 passed, 0 failed, 15 min 9 s.

2. Steps
========

.. code-block:: text

   step                   part  result  time
   cdec_viterbi_views     1     PASS    1,503 s
   cdec_viterbi_signoff   1     PASS      557 s   SIGNOFF PASS cdec_viterbi: 28 passed
   cdec_viterbi_scripts   1     PASS        7 s
   cdec_viterbi_scan      1     PASS       78 s
   gemshorn_cdec_final    1     cut at the session's end, in the post-route hook's routing ECO

The partition's RTL did not change, and its sign-off repeats R21's and
R22's figures: setup +1.3327 ns, hold +0.0600 ns, 13,623 cells, 0.644 m
of wire, 24.892 mW.

3. Early checks on the working tree's placed chip
=================================================

While the chain ran, the working tree's own build folder placed the chip
of the same RTL (``make gemshorn_cdec-place NUM_CORES=3``, partition
views of the same RTL) to check the feed points before a final database
exists. The chip's floorplan check passes on it (42 of 42, among them
``PASS pads/sources: 12 feed points from signoff/gemshorn_cdec.toml``),
and ``make gemshorn_cdec-check-faults`` fails as it must, with the stale
table's points on no strap and inside the core.

The IR script was run on the placed database with RTL activity (``make
power-activity``, workload 182.7 mW, 228.4 mW at 1.25 times), no
parasitics and no clock tree, once with the present points and once with
the stale table. These are estimates, not judged:

.. code-block:: text

   feed points                    chip VDD     chip VSS     worst node
   present pad straps (a0e1d72)   1.1597%      1.1389%      (1820.2, 1848.8) um
   stale table (earlier die)      1.0772%      1.0628%      the same

The correct feed adds about 0.08% of the rail, the drop across the pad
straps and the core ring; the rest, about 1.0% in the middle of the core,
is the core grid's. Added to R19's figure from the final netlist (1.400%
VDD with the stale table), that puts the chip's VDD drop on R23's final
database at about 1.48% to 1.51% (adding the 0.08%, or scaling by the
same 7.7%), against the 1.5% share. The chain goes on unchanged, so that
the final database gives the judged figure. If it misses, the lever is the
core grid's TopMetal2 straps (8 um at 60 um), which carry most of the
horizontal current; widening them changes the floorplan and starts the
chip again from there.

4. Chip to global routing
=========================

The chip's final step ran synthesis, floorplan, placement and the clock
tree from 22:25 to 23:00 (4_cts.odb at 23:00:56) and global routing in 26
minutes (5_1_grt.odb at 23:26:29). The changed sequencer moves the chip
little from R22:

.. code-block:: text

   Total          6650154       1056410           15.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9916444 um
   [INFO RSZ-0032] Inserted 31 hold buffers.
   [INFO GRT-0015] Inserted 380 diodes.        (then 20, and jumpers in three rounds)
   worst slack max 0.06
   worst slack min 0.08

.. code-block:: text

   figure                    R22 (e6f521e)    R23 (b9cc109)
   wire length               9,916,142 um     9,916,444 um
   overflow                  0                0
   worst setup slack         +0.08 ns         +0.06 ns
   hold buffers              55 and 7         31 and 1

Detailed routing started at 23:26 on twelve threads.

5. Detailed routing, and where part 1 ends
==========================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7739575 um.
   Took 8312 seconds: detailed_route ...
   route_eco: before setup WNS -0.364 ns, TNS -0.364 ns; hold WNS 0.060 ns
   route_eco: 50 pins over the slew or capacitance limit
   route_eco: 113 nets over the antenna ratio
   route_eco: sized  setup WNS 0.058 ns, TNS 0.000 ns; hold WNS 0.060 ns

Detailed routing ended with 0 violations and 7,739,575 um of wire in
8,312 s (R22 11,636 s, 7,769,932 um); 5_2_route_drt.odb was written at
01:45:16. The routing ECO of the post-route hook starts from setup -0.364
ns (R22 -0.336 ns) and hold +0.060 ns (R22 -0.048 ns), and its sizing
brings setup to +0.058 ns with TNS 0; its buffers, diodes and rerouting
were running when the session's end cut part 1.

A later session resumes with ``make signoff NUM_CORES=12
SIGNOFF_RESUME=1`` in the same clone (/var/cache/gemshorn-clean/src, an
unchanged checkout of b9cc109) and build folder, which keeps the four
partition steps and starts the hook again from 5_2_route_drt.odb.

6. Part 2: the post-route hook and the final stage
==================================================

The machine kept the clone and its build folder. Part 2 began at
02:18:46 UTC on 25 December with ``make signoff NUM_CORES=12
SIGNOFF_RESUME=1``: the four partition steps were kept (same commit),
and the chip's step started the post-route hook again from
5_2_route_drt.odb (build/checks/signoff_steps.txt, logs/run.log).

.. code-block:: text

   route_eco: before setup WNS -0.364 ns, TNS -0.364 ns; hold WNS 0.060 ns
   route_eco: 113 nets over the antenna ratio
   route_eco: sized  setup WNS 0.058 ns, TNS 0.000 ns; hold WNS 0.060 ns
   route_eco: 50 pins over the slew or capacitance limit, 15 standard-cell nets to buffer
   [INFO GRT-0015] Inserted 224 diodes.
   route_eco: 298 cells new, moved or resized; 133 of 254 nets unrouted for the repair
   [INFO DRT-0199]   Number of violations = 0.
   route_eco: after  setup WNS -0.101 ns, TNS -0.101 ns; hold WNS 0.057 ns
   post_detail_route: antenna round 1    17 nets over the ratio, 31 diodes
   post_detail_route: antenna round 2     2 nets, 5 diodes
   [INFO ANT-0002] Found 0 net violations.

The sizing met setup before rerouting (+0.058 ns), and the rerouted
nets gave 0.159 ns of it back (-0.101 ns after). Two antenna rounds
followed, each a detailed-routing pass ending with 0 violations, and
left no net over the ratio. The final stage (fill cells, the flow's
extraction of both corners, reports, the flow's GDS) ended the step at
05:02:51; the step passed in 9,844 s of this part. Its report
(reports/6_finish.rpt, the flow's extraction):

.. code-block:: text

   tns max -0.10
   worst slack max -0.10
   core_clk period_min = 10.10 fmax = 99.01
   if_clk period_min = 17.78 fmax = 56.23
   ring_clk period_min = 29.65 fmax = 33.73
   -0.10 slack (VIOLATED)  u_core.u_bank_mbist.expect_value[2] to u_core.u_bank_mbist.fail, slow
   max slew violation count 28
   max fanout violation count 22
   max cap violation count 17
   setup violation count 1
   hold violation count 0
   Design area 5193124 um^2 56% utilization.

One setup path misses by 0.10 ns and no hold path misses (R21's final
stage: setup +0.06 ns, hold -0.05 ns). Of the 28 slew pins, 14 are the
output pads' (3.75 ns at the 10 pF board load against the pad
Liberty's 1.2 ns limit), which sign-off judges under
[[timing.macro_pin]]; the setup miss and the standard cells' slew,
fanout and capacitance pins are the work of the two repair
passes (make gemshorn_cdec-eco-pass1, -pass2), which began at
05:02:51.

7. IR drop on the final stage's database, ahead of the repair passes
====================================================================

The repair passes change a few hundred cells of about 106,000, so the
gate-level IR drop was measured on the final stage's database while
the first pass ran, as a look ahead; the figure that the limit is held
to is the one of the final database, which the chain's own-check lane
measures after the second pass. In the clone, beside the chain (three
threads, 04:46:43 to 05:41:19 UTC, 54 min 35 s)::

   make gate-power EXIT_CHIP_RUN=build/gemshorn_cdec EXIT_CHECKS=/var/cache/gemshorn-clean/preview EXIT_THREADS=3

.. code-block:: text

   gate_power: gate activity in 1879 s
   gate_power: workload passes on the netlist, 9 decode lines and window as at RTL
   gate_power: lowrate passes on the netlist, 11 decode lines and window as at RTL
   gate ANNOTATED workload power_activity_tb/bench/dut: 104286 internal nets, 100.0% of 104296 driven nets
   gate POWER workload dut 185.299 mW
   gate POWER lowrate dut 155.437 mW
   gate POWER chosen workload dut: 185.299 mW, scaled by 1.25 to 231.624 mW
   ESTIMATE gate_power rtl activity VDD: chip 1.8043% (share 1.5%) + partition 0.1305% (share 0.5%) = 1.9348% (limit 2%)
   ESTIMATE gate_power rtl activity VSS: chip 1.7580% (share 1.5%) + partition 0.0869% (share 0.5%) = 1.8449% (limit 2%)
   PASS gate_power gate activity VDD: chip 1.4027% (share 1.5%) + partition 0.0665% (share 0.5%) = 1.4692% (limit 2%)
   PASS gate_power gate activity VSS: chip 1.3886% (share 1.5%) + partition 0.0618% (share 0.5%) = 1.4504% (limit 2%)

Fed from the twelve core supply pads' straps of the present die
(a0e1d72), the chip's drop from the final netlist's workload activity
is 1.403% on VDD and 1.389% on VSS, within the 1.5% share; with the
partition's own drop the sums are 1.469% and 1.450% of the 2% limit.
R19's withdrawn figures, fed inside the core of a layout of the earlier
RTL, were 1.400% and 1.244%; the two layouts differ, so the change is
not the feed's alone. The drop from RTL activity (1.804%, over the
share) is printed beside it as an estimate; the limit is held to the
final netlist's activity (make gate-power).

A scratch trial on the working tree's placed chip (RTL activity, no
parasitics, not a check) widened the core's 102 TopMetal2 straps from 8
to 12 um: the drop fell from 1.160% to 1.074% on VDD, so the straps'
width is a weak lever here; the drop is a bowl over the core's middle,
about 1 mV of it in the pad straps and the core ring.

The layout picture of the final stage's database, written by ``make
gemshorn_cdec-picture`` on a copy of it
(``CHIP_PICTURE_RUN=/var/cache/gemshorn-clean/picture
CHIP_PICTURE_STAGE=6_final``), is ``r23_chip_final_stage.png``.


8. First repair pass
====================

``make gemshorn_cdec-eco-pass1`` (the chain's step gemshorn_cdec_eco1,
05:02:51 to 06:23:47 UTC, 4,856 s) repaired the final stage's database
against sign-off's extraction of it, read per corner
(reports/6_eco.rpt of build/gemshorn_cdec_eco):

.. code-block:: text

   before   setup WNS -0.100 ns, TNS -0.100 ns; hold WNS 0.054 ns; 31 pins over the slew or capacitance limit
   limits 1 setup WNS -0.100 ns, TNS -0.100 ns; hold WNS 0.054 ns; 18 pins over the slew or capacitance limit
   sized    setup WNS 0.088 ns, TNS 0.000 ns; hold WNS 0.054 ns; 18 pins over the slew or capacitance limit
   hold     setup WNS 0.088 ns, TNS 0.000 ns; hold WNS 0.054 ns; 18 pins over the slew or capacitance limit
   14 of 24 nets unrouted for the repair
   2 of 24 nets routed again with a detour
   [INFO DRT-0199]   Number of violations = 0.

The 14 output pads' pins are left to sign-off's macro-pin limits, as in
R19. The pass's own final report (the flow's extraction, both corners):

.. code-block:: text

   tns max 0.00
   worst slack max 0.17
   core_clk period_min = 9.83 fmax = 101.69
   max slew violation count 14
   max fanout violation count 22
   max cap violation count 15
   setup violation count 0
   hold violation count 0

The second pass (gemshorn_cdec_eco2) began at 06:23:47.

9. The rtl stand-in's first part
================================

Sign-off's rtl check of the chip sits on a ``tool:`` row (signoff/pending,
gemshorn_cdec:rtl); ``make rtl-stand-in`` stands in. It ran in the clone
beside the first repair pass (05:48:38 to 06:00:45 UTC, three cores),
with its final-database part pointed at the final stage's database,
since the final database comes after the second repair pass::

   make rtl-stand-in SIGNOFF_CORES=3 RTL_STANDIN_OUT=/var/cache/gemshorn-clean/standin/rtl RTL_STANDIN_FINAL_RUN=build/gemshorn_cdec

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 54 s       (4_cts)
   PASS  rtl          6 of 6 items passed, 647 s      (4_cts)
   PASS  equiv        6 of 6 items passed, 65 s       (6_final of the final stage)
   PASS rtl: 6 of 6 items passed
   PASS equiv: 6 of 6 items passed

The clock-tree netlist of the present RTL's chip is proved equal to the
RTL (with scan_en = 0, as sign-off compares), and both the clock-tree
and the final stage's netlists to the synthesised one. The stand-in's
part on the final database after the second repair pass has not run.

10. A bank output over its capacitance limit after the first pass
=================================================================

Sign-off's electrical check on the first pass's database, run alone
beside the second pass (06:25:12 to 06:37:57 UTC, two cores)::

   signoff run -j 2 signoff/gemshorn_cdec.toml --only electrical -D run=build/gemshorn_cdec_eco --out /var/cache/gemshorn-clean/elec

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 762 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank_arbiter.banks[0].u_bank.u_macro/A_DOUT[53] 69.89 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; (the same pin)
           fail capacitance/mbist/slow_1p08V_125C: 1 pins over; (the same pin)
           note: antenna diodes count as capacitance, and not as fanout

Bank 0's output A_DOUT[53] (pin at (1,131.25, 1,969.51) um on the bank's
south edge) was over its limit before the first pass, which buffered it
at the driver; the buffer was legalised at (1,256.64, 1,980.72) um,
beside the bank's east edge, and the pin's net to it is longer than
before. A_DOUT[56]'s buffer went the same way, and the second pass's new
buffer for A_DOUT[53] too (at (1,266.72, 1,976.94) um, 142.9 um of
displacement, its net routed with a detour). The flow's own final
report of the first pass counts 22 fanout pins over 8; they are
antenna diodes, which sign-off does not count as fanout.

Cause, found by legalising the same three buffers on the final stage's
database in a scratch session: the repair starts a buffer at its
driver's pin, which for a macro lies on the macro's edge inside its
8 um halo blockage, and takes fill out around the changed cells only.
The macro counts as a changed cell (its net changed), so the fill along
its whole outline comes out, while the rows just below the halo keep
theirs; the nearest free site is then the strip beside the macro's far
edge. Started on the pin with the macros in the list, the scratch
buffers landed at (1,256.64, 1,980.72) and (1,256.64, 1,973.16) um, the
first pass's places. Started in the middle of the first row clear of the
macro and its halo (signoff_eco::clear_of_block), they landed at
(1,129.44, 1,946.70) and (1,164.96, 1,950.48) um, 11.3 um from the start
at most, under their pins. ``make eco-macro-buffer-test`` (flow/eco/
macro_buffer_test.tcl) makes this a test on a final stage's database
before the repair; on R23's, with ECO_TEST_ODB pointed at it:

.. code-block:: text

   make eco-macro-buffer-test
   PASS macro_buffer u_core.u_bank_arbiter.banks\[0\].u_bank.u_macro/A_DOUT[53]: buffer at (1129.44, 1946.70) um, 24.6 um from the pin
   PASS macro_buffer u_core.u_bank_arbiter.banks\[0\].u_bank.u_macro/A_DOUT[56]: buffer at (1164.96, 1950.48) um, 19.0 um from the pin
   PASS macro_buffer u_core.u_bank_arbiter.banks\[3\].u_bank.u_macro/A_DOUT[35]: buffer at (2018.40, 2717.82) um, 20.4 um from the pin
   make eco-macro-buffer-test-fault   (buffers started on the pin: must fail, and does)
   FAIL macro_buffer u_core.u_bank_arbiter.banks\[0\].u_bank.u_macro/A_DOUT[53]: buffer at (1256.64, 1980.72) um, 136.6 um from the pin (at most 30)
   FAIL macro_buffer u_core.u_bank_arbiter.banks\[0\].u_bank.u_macro/A_DOUT[56]: buffer at (1256.64, 1973.16) um, 95.3 um from the pin (at most 30)
   PASS macro_buffer u_core.u_bank_arbiter.banks\[3\].u_bank.u_macro/A_DOUT[35]: buffer at (2018.40, 2717.82) um, 20.4 um from the pin

The distances are from the pin to the buffer's origin. The test's pins
are the three that R23's first pass buffered, so its fault case belongs
to this layout: on another layout the same pins may land near the pin
either way. It is not part of ``make signoff``. A whole repair pass
with the mend has not run.

The mend is in the repair script after b9cc109, so R23's chain (a clone
of b9cc109) runs without it, and its second pass is expected to leave
the pin over its limit; its sign-off would then fail on electrical. The
layout of issue 25 needs the repair passes again with the mend.

11. Where part 2 ends, and how the layout goes on
=================================================

The second repair pass (gemshorn_cdec_eco2, 06:23:47 to 07:40:11 UTC,
4,584 s) ran the repair of b9cc109, without the mend. On sign-off's
extraction it found setup +0.166 ns, TNS 0, hold +0.054 ns and 15 pins
over their limits (the 14 output pads and A_DOUT[53]); it buffered
A_DOUT[53] again, and the buffer was legalised at (1,266.72, 1,976.94)
um with 142.9 um of displacement. Its own final report: setup +0.17 ns,
TNS 0, 0 setup and 0 hold misses, and A_DOUT[53] at 0.09 pF against
0.06. Sign-off's electrical check on it, alone beside the chain's GDS
step (07:40:23 to 07:53:10 UTC, two cores)::

   signoff run -j 2 signoff/gemshorn_cdec.toml --only electrical -D run=build/gemshorn_cdec_eco2 --out /var/cache/gemshorn-clean/elec2

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 763 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank_arbiter.banks[0].u_bank.u_macro/A_DOUT[53] 89.26 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: ... 81.12 fF (at most 64)
           fail capacitance/func/fast_1p32V_m40C: ... 73.08 fF (at most 64)
           (the same three in shift and in mbist)

The second buffer made the pin's net longer (89.26 fF against 69.89 fF
after the first pass), and it now fails at every corner: R23's final
database, made without the mend, cannot sign off. The chain went on
into the GDS and the own-check lane at 07:40:11; the session's end cuts
it there.

Since 4a87ac4, ``make signoff SIGNOFF_RESUME=1`` keeps the steps before
the repair that passed at an earlier commit when nothing they read
changed since (scripts/run_signoff.sh, unread_since). The commits after
b9cc109 change only documents, flow/eco/, a chip pending row and the
chain script outside those steps' commands, so the next part checks out
the latest commit in the same clone and resumes: the partition's four
steps and the chip's final stage are kept from b9cc109, and the two
repair passes, with the mend, run again on the final stage's database,
followed by the GDS, sign-off, the own checks and the hand-off.


12. Where R23 stops
===================

The next part was not run. Before it, one more fault was found in the
frame sequencer's decode control (a frame's last cell, dropped for its
busy region, left the region's flag set, and its own frame could be taken
as due), and its mend (14830ff) changes the RTL. R23's layout of b9cc109
lacks it, so the repair passes with the mended repair script run in R24,
a new layout of 14830ff (r24_clean.rst), and R23 ends with its second
repair pass: its final database cannot sign off (section 11), and its
figures stand as measured on b9cc109. The clone and build folder of R23
stay on the machine as long as it keeps them; the repair's macro-buffer
test (section 10) reads R23's final stage database from there.

13. The mended repair on R23's final stage, cut
===============================================

Beside R24, the first repair pass with the mended repair script (at
35bb3fb) was started on R23's final stage database in R23's clone
(``make gemshorn_cdec-eco-pass1 NUM_CORES=3``, 10:05:26 UTC on 25
December). It read setup -0.100 ns before and +0.088 ns after sizing,
hold +0.054 ns, and placed the buffer of bank 0's A_DOUT[53] at
(1129.44, 1946.70) um, the place the macro-buffer test gives (section
10), where R23's first pass had put it 137 um away. Its detailed routing
on three threads was still running when the machine was replaced (its
second iteration at 12:23 UTC), so the pass did not end and the
electrical check of its database did not run. R23's clone, build folder
and databases were lost with the machine; the macro-buffer test, which
reads R23's final stage database, cannot run again until that database
is rebuilt from b9cc109.
