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
