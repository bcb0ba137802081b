..
   ==========================================================================
   r15_chip_fresh.rst : both levels rebuilt from the repository on a new machine
   ==========================================================================

=====================================================
R15 Both levels rebuilt from the repository
=====================================================

1. Run
======

The build folder was lost with the machine that ran R13 and R14, so R15
builds both levels from a clean checkout, partition first. The partition
ran on six threads at commit 6dc237b (its scripts are unchanged since),
the chip on twelve threads from the commits named below. Every stage of
the chip now runs in the flow itself: the scan gates go in when the
chains are stitched, and the routing ECO runs in the post-route hook.

The partition came out as R10 did, figure for figure: sign-off
``SIGNOFF PASS`` with 29 checks (setup +0.626 ns, hold +0.033 ns, cell
area 296,477 µm², 639,709 µm of wire, DRC 0, LVS pass, power 8.96 mW),
the floorplan and scan targets 21 of 21, scan shift through its 2,489
flops. Its stages took 21 minutes on this machine.

2. Changes before the chip's run
================================

R13's sign-off and a first pass of this run (R15a, stopped after global
routing) gave the changes below, each in the flow before the final pass.

.. table:: Causes and changes

   ==========================================  ==================================================  =========
   Finding                                     Change                                              Commit
   ==========================================  ==================================================  =========
   R13 final utilisation 54.4% (at most 54)    core 2,720 to 2,750 µm                              b9a91b4
   R13: 221 slew and 75 capacitance misses     repair keeps 20% inside both limits                 b9a91b4
   after routing
   R13: register clock pins at up to 619 ps    each register clock pin over 150 µm from its        b9a91b4
   (typical) on a tree net reaching 1 mm;      driver gets a buffer of its own after the tree
   R15a: 18 such pins
   R15a after the stock repair of global       repair of slew, then timing, then slew again on     b9a91b4
   routing: -1.11 ns setup through an          the final global routes, the changed nets routed
   o21ai_1 driving 0.45 pF, its route          again after each (post-global-route hook)
   detouring 800 µm around bank 3
   R15a ``--early`` on the placed chip:        the bond pads' block pins on the reserved nets      b9a91b4
   fuse_pad and monitor_pad inputs with no     are removed; the RTL gives these pads no port
   budget
   ==========================================  ==================================================  =========

On R15a's global-routing database the new hook took the worst setup
slack from -1.11 ns to +0.06 ns and kept hold at +0.08 ns; the pins still
over a limit were ten SRAM data inputs (up to 0.72 ns against 0.60), fed
by ``o21ai_1`` gates that drive 16 fF but inherit a slow edge from the
net before them, and the output pads, whose 10 pF board load is listed in
sign-off as a macro-pin case.

3. Chip results
===============

The chip's stages up to the clock tree took 12 minutes, global routing
with both repairs 17 minutes, and detailed routing about 80 minutes on
twelve to fourteen threads. The first pass through detailed routing was
lost: the routing ECO stopped on ``SETUP_SLACK_MARGIN``, which ORFS unsets
before the route stage, and the stage had written no database. The hook
now saves the routed database first (``5_2_route_drt.odb``), the resume
target starts from it, and the ECO reads a margin of its own (4113971).
Detailed routing then ran again from the same global routes.

.. table:: Chip figures by stage (flow, slow corner)

   ============================  ========================================================
   Stage                         Figure
   ============================  ========================================================
   Placement                     WNS -1.06 ns, TNS -23.5 ns (ideal clocks); utilisation
                                 51.7%; spares 1,197 of 52,145 instances, 2.30%
   Clock tree and repair         setup +0.064 ns, hold +0.080 ns; 18 far register clock
                                 pins buffered; worst register clock slew 75 ps (slow,
                                 placement parasitics)
   Global routing                0 overflow, 12.4% of resources
   Stock repair                  setup -1.11 ns, TNS -4.05 ns
   Post-global-route hook        setup +0.06 ns, hold +0.06 ns
   Detailed routing              0 violations after 22 iterations (32,340 at the first)
   Extracted, before the ECO     setup -1.551 ns, TNS -48.0 ns, hold +0.072 ns; 29 pins
                                 over a limit; 74 nets over the antenna ratio
   ECO sizing (15 cells)         setup +0.085 ns on the wires as they were
   ECO routed again (212 nets)   setup -0.025 ns, TNS -0.169 ns, hold -0.102 ns; 18
                                 antenna nets after 224 diodes; 8,540 violations at the
                                 first iteration, 0 after 17
   Floorplan checks, routed      41 of 41 before the ECO (utilisation 53.4%, spares 2.12%,
                                 farthest flop 170.9 µm)
   ============================  ========================================================

The ECO's setup figure after sizing is on the parasitics extracted before
it, so it does not see the wires of the nets that it then routed again.
Hold went from +0.072 ns to -0.102 ns in that routing; the paths have not
been read yet.

The picture shows the chip as detailed routing left it, before the ECO
(``5_2_route_drt``).

.. image:: r15_chip_route.png
   :width: 350

4. Sign-off on the routed database before the ECO
=================================================

Part of sign-off ran on the database that detailed routing left
(``signoff run -D stage=5_2_route_drt --only clocks,electrical,slack,parasitics``,
commit d12c87d, two threads):

.. code-block:: text

   FAIL  parasitics   0 of 3  1 of 55687 loaded nets have no or partial parasitics: spare_16_tielo_0_out
   OPEN  electrical  16 of 28 slow: 42 pins over the slew limit, worst banks[0].address_q[0]/D 3.716 ns (2.507);
                              24 over the capacitance limit, worst u_output_packer.req_addr[1]/Q 420.9 fF (300)
   OPEN  slack       56 of 60 setup func and mbist slow -2.4684 ns (46 endpoints, cell writer to output packer);
                              recovery -0.51378 ns (112 bank read flops behind the core reset synchroniser)
   FAIL  clocks      27 of 28 nothing fails under the pending row gemshorn_cdec:clocks: remove the row

Against R13 the clock-pin slew passes, shift mode and the scan-in paths
meet timing (the scan gates), hold is met everywhere (+0.073 ns), and the
slew and capacitance misses fall from 221 and 75 to 42 and 24 at the slow
corner. The remaining setup and recovery misses are those that the ECO
worked on. The spare tie net holds wires in the database; why sign-off
finds it without full parasitics is not yet known.

5. Final stage and sign-off of the final database
=================================================

After the ECO two antenna rounds (44 and 3 diodes, 2,838 and 177
violations at their first routing iteration, 0 at the end) left no net
over the antenna ratio. The post-route hook took 2 h 52 min in all. The
final stage reports -0.06 ns setup (TNS -0.67 ns). The project's floorplan
checks on the final database pass 41 of 41 (utilisation 53.4%, spares
1,197 of 56,586 instances, 2.12%, farthest flop 170.9 µm), and the scan
shift simulation passes all eight chains of the final netlist (2,489 x 3,
1,780 x 3, 253 and 815 flops). The four-state reset check, flat timing and
IR at 1.25 times the workload's power were not run on R15.

Part of sign-off ran on the final database (``signoff run --only
slack,electrical,clocks,antenna,parasitics,sdc,constrained,exceptions,corners``,
commit a61741c, six threads):

.. code-block:: text

   FAIL  antenna       1 of 2   nothing fails under the pending row gemshorn_cdec:antenna: remove the row
   OPEN  parasitics    0 of 3   spare_16_tielo_0_out without full parasitics
   OPEN  electrical   16 of 28  slow: 30 slew pins, worst banks[1].address_q[6]/D 2.836 ns (2.507);
                                18 capacitance pins, worst fanout2404/X 358 fF (300); fast: A_DOUT[47] 65.08 fF (64)
   OPEN  slack        53 of 60  recovery func/mbist slow -0.73239 ns, 137 bank read flops behind u_sync_core;
                                setup func/mbist slow -0.35511 ns, 2 endpoints in the output packer;
                                hold func/shift/mbist fast -0.082278 ns, 3 scan inputs in bank 3
   PASS  corners, clocks 27/27, constrained 26/26, sdc 34/34, exceptions 3/3

A second part (``--only routing,grid,macros,structure,crossings,equiv,size,power,ir``)
had passed structure 6/6, crossings 12/12, equiv 6/6, grid 11/11 and
macros 11/11 at landing, with size open (42,808 cells against 37,500);
routing, power and IR had not reported.

The whole-die GDS with the kit's seal ring and the new fill
(``make gemshorn_cdec-gds``, three threads) was written in 920 s, with
178,219 Metal2 and 161,177 Metal3 pieces beside the squares. The kit's
density deck (``make gemshorn_cdec-gds``, three threads, 1,506 s, run in
the next session on the same GDS) finds 0 markers: Activ 39.51%, GatPoly
18.13%, Metal1 41.75%, Metal2 37.96%, Metal3 51.53%, Metal4 45.71%,
Metal5 46.68%, TopMetal1 36.80%, TopMetal2 41.81% over the die. R13's
M2.j, M2Fil.h and M3Fil.h misses are gone.

.. table:: Sign-off on the chip, R13 against R15

   ==========================  ==================  ==================
   Item                        R13                 R15
   ==========================  ==================  ==================
   Setup, func/mbist slow      -2.489 ns, 48 ends  -0.355 ns, 2 ends
   Recovery, func/mbist slow   -0.690 ns, 36 ends  -0.732 ns, 137 ends
   Setup, shift slow           -13.14 ns           met
   Scan-in, func typical       -0.712 ns           met
   Hold, fast                  met                 -0.082 ns, 3 ends
   Slew pins, slow             221                 30
   Capacitance pins, slow      75                  18
   Clock-pin slew, typical     619 ps, 6 pins      met
   Antenna nets                2                   0
   Utilisation, own check      54.4%               53.4%
   Spares, own check           1.92%               2.12%
   ==========================  ==================  ==================

The recovery misses run from the core reset synchroniser through the
reset fanout buffers to the bank read registers. The flow's own figures
(-0.025 ns after the ECO, -0.06 ns at the final stage) do not show them,
so the ECO did not work on them. Read in the next session: the flow's
final report times the same path (the same cells and wires) at -0.06 ns.
Sign-off's parasitics files carry ``*C_UNIT 1.12 PF`` at the slow corner
and ``0.88 PF`` at the fast one, the flow's extraction ``1 PF`` at both:
sign-off's corners scale the wire capacitance by 1.12 and 0.88, and the
flow's do not. On this path fanout2404, a buf_1, drives 358 fF at
sign-off against 320 fF in the flow (1.74 ns against 1.50 ns), and the
buffers behind it lose the rest. The session's timer, reading sign-off's
two files with ``read_spef -corner``, gives sign-off's -0.732 ns setup
and recovery, -0.082 ns hold and the same failing pins (R16). The hold misses are scan paths between
neighbouring bank registers, routed again after the ECO's last timing
figure. Both are the next ECO's work. The GDS with seal
ring and fill, DRC, LVS, IR and the other checks of a full sign-off run
were started but had not ended at landing.
