..
   ==========================================================================
   integration.rst : Gemshorn-CDEC board, tester and assembly notes
   ==========================================================================

=================================
Gemshorn-CDEC integration notes
=================================

1. Hand-off
===========

Gemshorn-CDEC is handed over as a padded die of 3,790 x 3,790 µm with 64
pads. The views are built from the final databases of the chip and of the
decoder partition ``cdec_viterbi``. The views of this revision were built
from run R19: the chip's final database after its second repair pass and
the partition's final database, with sign-off's extraction of each.
``make handoff`` writes the views below into ``build/handoff``, or into the
folder given as ``HANDOFF``, and fails if any of them is missing. The chip's
final folder is the Makefile's ``FINAL_RUN_gemshorn_cdec``.

.. table:: Hand-off views

   ==============================  ==========================================================
   File                            Content
   ==============================  ==========================================================
   ``gemshorn_cdec.gds``           whole die with pad ring, seal ring and metal and active fill
   ``gemshorn_cdec.lef``           abstract of the die, signal and supply pins on the bond pads
   ``gemshorn_cdec_CORNER.lib``    functional-mode timing model, one a corner (slow, typ, fast)
   ``gemshorn_cdec.v``             final netlist, with ``cdec_viterbi`` as a cell
   ``gemshorn_cdec_CORNER.spef``   sign-off's extraction, one a corner
   ``gemshorn_cdec_MODE.sdc``      constraints of the modes ``func``, ``shift`` and ``mbist``
   ``cdec_viterbi.*``              the partition's GDS, abstract, timing models, netlist,
                                   parasitics and constraints
   ``cdec_monitor_fuse.*``         black box of the keep-out (section 7)
   ``pinout.rst``                  every pad with its place, cell and signal
   ``register_map.rst``            every ring register and field
   ``spare_cells_*.csv``           spare cells of each level for metal ECOs
   ==============================  ==========================================================

The timing models are written from the final database with sign-off's
parasitics of the same corner, one OpenROAD session a corner. The
partition's GDS carries no fill of its own, since the chip fills over it.
The partition's constraints take the mode from ``SIGNOFF_MODE`` and use the
SDC procedures that the ``signoff`` installation provides. The pinout, the
register map and the spare lists are generated and committed in ``doc/``,
and the hand-off writes them again and fails where they differ.

2. Board timing
===============

2.1 Supplies and levels
-----------------------

The core runs from VDD at 1.2 V (1.08 to 1.32 V) and the pad ring from IOVDD
at 3.3 V (3.0 to 3.6 V), the ranges of the kit's timing corners. Every
signal pad switches at IOVDD levels, so the FPGA bank that faces the chip
must run at 3.3 V. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, characterised up to 15 pF. The pad places are in
the pinout.

2.2 Clocks
----------

The three clocks are mutually asynchronous and enter on their own pads. The
constraints reserve 3% of each period for jitter and skew on setup and
50 ps on hold. The clocks are listed below with their insertion delay from
pad to flop as the timing models give it.

.. table:: Clocks

   ============  ======  =======  ===================  ===================
   Clock         Side    Period   Insertion, slow      Insertion, fast
   ============  ======  =======  ===================  ===================
   ``core_clk``  north   10 ns    1.64 to 5.14 ns      0.79 to 2.48 ns
   ``if_clk``    north   20 ns    2.09 to 2.95 ns      1.04 to 1.41 ns
   ``ring_clk``  south   40 ns    1.53 to 2.47 ns      0.68 to 1.06 ns
   ============  ======  =======  ===================  ===================

2.3 Ports
---------

Each synchronous port is timed at the pins against the rising edge of its
clock at the clock pad. The board budget is that of the constraints, and
the chip's own requirement is the worst arc of the hand-off timing models
(run R19, sign-off parasitics): setup and hold at the slow or fast corner,
whichever is larger, and clock to output into 10 pF, the largest at slow
and the smallest at fast.

.. table:: Board timing at the pins

   ==========================================  ============  ======================================  ============================
   Ports                                       Clock         Board budget                            Chip at its pins
   ==========================================  ============  ======================================  ============================
   ``if_data``, ``if_valid``, ``if_marker``    ``if_clk``    valid from 9 ns after an edge to 2 ns   setup 0.60 ns, hold 0.70 ns
                                                             after the next
   ``out_data``, ``out_valid``, ``out_tag``    ``if_clk``    at most 12 ns after the edge into       7.21 to 8.37 ns at slow,
                                                             10 pF, held at least 0 ns               at least 3.03 ns at fast
   ``ring_in``                                 ``ring_clk``  valid from 18 ns after an edge to       setup 1.56 ns, hold -0.32 ns
                                                             the next edge
   ``ring_sel``                                ``ring_clk``  as ``ring_in``                          setup 8.93 ns, hold -0.58 ns
   ``ring_out``                                ``ring_clk``  valid 20 ns before the next edge        at most 6.87 ns at slow,
                                                             (20 ns after the edge)                  at least 2.58 ns at fast
   ==========================================  ============  ======================================  ============================

``ring_sel`` has the longest setup because it reaches the register write
enables straight from its pad, so that the command runs on the first edge
with ``ring_sel`` low. The models hold no arcs from ``if_data[2:0]`` to
``core_clk``: the decoders' scan inputs are gated by ``scan_en``, which the
functional mode holds low. ``core_clk`` reaches its farthest registers up
to 5.14 ns after its north pad at the slow corner; the figures above
include each clock's latency.

2.4 Asynchronous and static pins
--------------------------------

The remaining pins have no board timing, as listed below.

.. table:: Asynchronous and static pins

   ================================  =======================================================================
   Pins                              Use
   ================================  =======================================================================
   ``rst_n``                         asserted at any time, released through a synchroniser in each domain
   ``mbist_en``                      raised and lowered at any time, synchronised into ``core_clk``
   ``mbist_done``, ``mbist_fail``    levels, read once ``mbist_done`` has risen (section 6); 3.52 to
                                     9.31 ns after ``core_clk`` into 10 pF
   ``test_mode``, ``scan_en``        static in each mode; tied low in functional operation
   ================================  =======================================================================

3. Power-up and reset
=====================

The chip has no power-on reset of its own. The sequence below brings it into
functional operation.

1. Hold ``rst_n``, ``test_mode``, ``scan_en`` and ``mbist_en`` low while VDD
   and IOVDD ramp.
2. Start ``core_clk``, ``if_clk`` and ``ring_clk``.
3. Keep ``rst_n`` low for at least 6 ``ring_clk`` cycles (240 ns) with all
   three clocks running, then release it. The release may fall anywhere in
   any clock's cycle.
4. The ring works from the fourth ``ring_clk`` edge after the release. A read
   of ``ID`` returns 0xCDEC.
5. Program the configuration and apply it (section 4).

While ``rst_n`` is low, ``out_valid``, ``ring_out``, ``mbist_done`` and
``mbist_fail`` are low. The outcome of each reset alone is given in the
Gemshorn-CDEC interface, section 6.

4. Register ring
================

4.1 Access
----------

The host shifts each 32-bit command into ``ring_in`` with ``ring_sel``
high, bit 31 first, one bit a rising edge of ``ring_clk``, and then holds
``ring_sel`` low for at least one edge, on which the chip executes the
command. The command format is given in the Gemshorn-CDEC interface,
section 4.1, and the registers in the register map. A read takes two
frames: the second frame shifts out the command and the value while it
shifts in the next command. The host samples ``ring_out`` at each rising
edge of that frame, before the chip shifts, and so receives bit 31 first.
Chips in a chain take one 32-bit command each, the farthest chip's first.

4.2 Configuration and apply
---------------------------

The configuration registers (``MODE``, ``MSC_CELLS``, ``MSC_CELLS_A``,
``SDC_CELLS`` and the level blocks) are written in any order. Writing
0x0010 to ``CONTROL`` then sets ``APPLY``. Note that the same write stores
0 into ``CORE_RESET`` and ``IF_RESET``, so a host that holds a domain in
reset writes those bits again with ``APPLY``. The host polls ``STATUS``
until ``APPLY_PENDING`` reads 0, since configuration writes are ignored
while it is set. The core takes the configuration at once if no frame has
started since the last restart, and otherwise at the next frame-start
marker that arrives while no decode is running or waiting. The marker that
triggers the take begins transmission frame 0 of the new configuration.

4.3 Frames that a restart skips
-------------------------------

A restart follows ``rst_n``, ``CORE_RESET``, ``IF_RESET``, an apply and a
memory BIST run. After it the input drops every cell up to the next
frame-start marker, which begins transmission frame 0 (Gemshorn-CDEC
channel decoder, section 6.1). The multiplex frames that are then skipped
are listed below, each counted in ``FRAMES_SKIPPED``.

.. table:: Frames after a restart

   ==================  ===========================================  =====================================
   Interleaver         Multiplex frames skipped                     First bytes
   ==================  ===========================================  =====================================
   short               none                                         after transmission frame 0 is complete
   long                4, taken at the ends of transmission         after transmission frame 4 is complete
                       frames 0 to 3
   ==================  ===========================================  =====================================

The first bytes follow the completing frame by at most 16,000 ``core_clk``
cycles in DRM30 configurations, in which every level is split at ``N1`` and
runs at the standard's code rates. An SDC block that arrives before the
first frame-start marker after a restart is dropped, so the first SDC block
decoded is the next superframe's. With DRM30 transmission frames of 400 ms,
an apply with the long interleaver therefore stops the MSC output for about
2 s, and the host should apply only after a change of configuration.

5. Scan shift
=============

5.1 Chains
----------

Eight chains shift in parallel in test mode. Chain k enters on
``if_data[k]`` and leaves on ``out_data[k]``. Each chain stays in one clock
domain and is listed below with its length in the R19 build. The flow
stitches the chip's own chains after placement, so every build has lengths
of its own. They stand in the global placement log of each level and are
checked by the scan shift simulation of the final netlist
(``make scan-shift-gemshorn_cdec``).

.. table:: Scan chains, run R19

   ======  ==========================  ============  ======
   Chain   Flops                       Clock         Length
   ======  ==========================  ============  ======
   0       decoder ``u_viterbi_0``     ``core_clk``  2,489
   1       decoder ``u_viterbi_1``     ``core_clk``  2,489
   2       decoder ``u_viterbi_2``     ``core_clk``  2,489
   3       chip logic, west slice      ``core_clk``  3,935
   4       chip logic, middle slice    ``core_clk``  3,936
   5       chip logic, east slice      ``core_clk``  3,936
   6       interface domain            ``if_clk``    253
   7       ring domain                 ``ring_clk``  815
   ======  ==========================  ============  ======

Spare flops are on no chain. A full load or unload takes as many cycles as
the longest chain, 3,936 cycles or 157.4 µs at 25 MHz in the R19 build.

5.2 Procedure
-------------

The tester sets the pins as listed below for the whole unload and load.

.. table:: Scan shift pins

   ====================================================================  ===================================================
   Pins                                                                  Level
   ====================================================================  ===================================================
   ``test_mode``, ``scan_en``                                            high
   ``rst_n``                                                             high; changed only while the clocks are stopped
   ``mbist_en``, ``if_valid``, ``if_marker``, ``ring_sel``, ``ring_in``  low
   ``core_clk``, ``if_clk``, ``ring_clk``                                25 MHz (40 ns), in phase
   ``if_data[7:0]``                                                      chain inputs, changed 20 ns after each rising edge
   ``out_data[7:0]``                                                     chain outputs, strobed 5 ns before each rising edge
   ====================================================================  ===================================================

With ``test_mode`` high the reset synchronisers are bypassed, so ``rst_n``
reaches every flop directly, and the decoders' clock gates are held open by
``scan_en``. A bit applied on ``if_data[k]`` in cycle t appears on
``out_data[k]`` at the strobe of cycle t + L, where L is the chain's
length. A flush test therefore shifts a pattern longer than the longest
chain and compares each output from its chain's cycle L on. The first L
strobes show the unknown state of flops without reset and are ignored. The
release carries no capture patterns. After a scan test
the chip is taken back with ``scan_en`` low, then ``test_mode`` low, and a
full reset (section 3).

6. Memory BIST
==============

Memory BIST runs one March C− test at speed on all nine macros: the six
banks in parallel and each decoder's traceback memory (Gemshorn-CDEC
interface, section 8). The tester runs it as follows.

1. Hold ``test_mode`` and ``scan_en`` low and run the three clocks at
   their functional periods, ``core_clk`` at 100 MHz.
2. Raise ``mbist_en``. It may already be high when ``rst_n`` is released.
3. Wait for ``mbist_done`` to rise. In simulation of the RTL it rose 10,252
   ``core_clk`` cycles after the release of ``rst_n`` with ``mbist_en``
   already high (sign-off bench, run R16); in the simulation of R19's final
   netlist it rose 10,251 cycles after ``mbist_en`` (``make mbist-gate``).
   The banks' 1,024 words at ten operations each set that count. The
   tester allows 12,000 cycles (120 µs).
4. Read ``mbist_fail`` while ``mbist_done`` is high: 0 is a pass, 1 a fault
   in any macro.
5. Lower ``mbist_en``. Both outputs fall, and the core restarts with its
   configuration kept (section 4.3).

While ``mbist_en`` is high the core's functional logic is held in reset and
the input drops every cell. One fail flag covers all nine macros, so the
test does not say which one failed.

7. Reserved pads and keep-out
=============================

7.1 Keep-out
------------

The keep-out at the north-east corner of the core is held for the process
monitor and fuse bank that test engineering adds at assembly. It is
610 x 610 µm at die x 2,810.00 to 3,420.00 µm and y 2,810.90 to
3,420.90 µm, and holds no cell and no wire of the chip on Metal1 to
TopMetal2. The chip's GDS carries metal and active fill over it, which must
be removed within the block's outline when the block is placed. The
hand-off describes the block as the black box ``cdec_monitor_fuse``: a LEF
of the keep-out's size that blocks Metal1 to TopMetal2 over its whole area
except around its pins, an outline GDS cell, and a Verilog stub, all
written by ``scripts/keepout_view.py`` from the floorplan and the final
database.

7.2 Reserved pads
-----------------

The north pads 15 and 16 carry ``sg13g2_IOPadAnalog`` cells whose nets
``monitor_pad`` and ``fuse_pad`` reach their bond pads only. The chip has no
port for them. Each pad offers two terminals at its inner edge (die
y 3,470 µm): the direct ``pad`` terminal on Metal2 and Metal3, and
``padres`` on Metal2, behind the pad's series resistor. The block's pins
and the terminals are listed below.

.. table:: Reserved pad connections

   ===============  =====================  ==============================  ==============================
   Net              Block pin (Metal4)     ``pad`` terminal, die x         ``padres`` terminal, die x
   ===============  =====================  ==============================  ==============================
   ``monitor_pad``  2 x 2 µm, x 3,070.49   3,058.11 to 3,082.88            3,089.46 to 3,089.75
   ``fuse_pad``     2 x 2 µm, x 3,155.49   3,143.11 to 3,167.88            3,174.46 to 3,174.75
   ===============  =====================  ==============================  ==============================

Each block pin sits at the keep-out's north edge under its pad's ``pad``
terminal. The 49.1 µm between that edge and the pad row holds only the
core ring, on TopMetal2 (VSS at y 3,425.90 to 3,440.90 µm and VDD at
3,443.90 to 3,458.90 µm), so the connection is drawn on Metal2 to Metal4
under it. Which terminal each net uses is chosen at assembly.

7.3 Supply
----------

The chip's grid does not pass over the keep-out. Its straps stop at the
keep-out's south and west edges, and the core ring runs 5 µm outside its
north and east edges. The black box gives a supply pin at the end of every
strap, as listed below, and the block's own grid must join these pins. At
assembly each strap is extended over its gap to the pin.

.. table:: Supply pins of the black box

   =====  =========  ==========  =====  ======  ==========================  ==========
   Net    Layer      Edge        Pins   Width   Pitch                       Strap gap
   =====  =========  ==========  =====  ======  ==========================  ==========
   VDD    TopMetal1  south       30     2.2 µm  20 µm, VSS straps between   1.73 µm
   VSS    TopMetal1  south       31     2.2 µm  20 µm, VDD straps between   5.51 µm
   VDD    TopMetal2  west        11     8 µm    60 µm, VSS straps between   3.82 µm
   VSS    TopMetal2  west        10     8 µm    60 µm, VDD straps between   13.82 µm
   =====  =========  ==========  =====  ======  ==========================  ==========

Each pin is the strap's width and 5 µm deep. The block's current is not in
the chip's IR-drop analysis, and any supply other than the core's must come
in through a reserved pad.

8. Known departures
===================

The chip is not signed off. The departures of this release are listed
below, each stated in full in the README's open items.

- No layout of this release's RTL has been completed. The figures below
  are of run R19, whose RTL lacked the decode-control mends of this
  release (a level 0 without steps, frames due while decodes wait).
- The chip of run R19 (inverse bit address blocks, 3,790 µm die) ends its
  whole sign-off run OPEN, not PASS: gatesim, power, IR, the
  routing check's top layer and the rtl check are open on rows where the
  sign-off command cannot serve the chip, each with the project's check
  that stands in. That run leaves out the kit's extra DRC rule set, as a
  release does above 10,000 cells; the set ran on the same GDS before,
  and its only markers lay in the layout that sign-off derives for the
  partitions, not in the GDS (README, open items).
- The sign-off rtl check proves the placed and clock-tree netlists equal
  to the RTL but reports registers as differing from the global route on
  (1,341 on R19's final netlist), while the equivalence check proves every
  later netlist equal to the synthesised one. The project's stand-in ties
  the final netlist to the RTL through the clock-tree netlist.
- QPSK SDC at code rate 1/4, which is not a DRM30 rate, decodes at 4,040
  millicycles a step, slower than the 2,222 of the DRM30 rates.
- The sign-off routing check counts the 34 signal ports on their bond pads
  on TopMetal2 against a top layer of Metal5.
- Sign-off cannot run gate-level simulation, power and IR drop on the
  chip's final netlist, because of its model of the analog pad. The
  project's own runs stand in (memory BIST and IR drop from gate-level
  activity on the final netlist).
- Fill sits 0.42 µm from signal wires, and sign-off's extraction, made
  without fill, does not see its coupling.
