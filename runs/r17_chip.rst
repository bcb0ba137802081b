..
   ==========================================================================
   r17_chip.rst : chip rebuilt with the inverse bit address blocks
   ==========================================================================

=====================================================
R17 Chip rebuilt with the inverse bit address blocks
=====================================================

1. Run
======

R17 rebuilds the chip from the RTL that decodes the standard's bit
interleaving (two inverse address blocks, specification section 4.4),
with the flow's corners at sign-off's wire capacitance (runs/r17_partition.rst)
and the partition's R17 views. Synthesis by the flow counts the chip
level's own logic at 83,314 cells, buffers and ties aside, against 42,808
for R16's RTL; about 50,700 of them are the inverse blocks (32,604 with the
blocks as black boxes). From the area that synthesis gives and R16's ratio
of final to synthesised area, the core was sized at 3,050 µm for about 52%
flat utilisation, the hub band grown by the same 300 µm (its top at core
y 1,600) and the die derived from the pad stack as 3,050 + 2 x 370 =
3,790 µm (14.36 mm²). The keep-out grows with the core to 610 µm.

2. First placement
==================

The first placement of the grown chip (commit 4860691, eight threads,
15 minutes from synthesis) put the inverse blocks east of the hub, beside
the readers, and the rest of the logic where R15 had it. With ideal clocks
it failed setup badly, and almost only inside the two inverse blocks:

.. code-block:: text

   detailed place report_wns     wns max -6.88        (nominal wires)
   violating endpoints: 1568     worst -8.199 ns      (sign-off's slow wires)
     113  -8.199  u_core.u_inverse_13.g_lane[0]
     581  -5.914  u_core.u_inverse_13.u_skips
     516  -5.289  u_core.u_inverse_21.u_skips
      16  -0.983  u_core.level[0].u_level_reader
       6  -0.838  u_core.u_frame_sequencer.region_busy

Every worst path was a chain of high-fanout nets, each split by the
flow's fanout repair (the kit's Liberty limits fanout to 8) into three or
four levels of ``sg13g2_buf_1`` at 0.5 to 1 ns each. In the table read,
a lane's index bits decode the 224 entries through gates whose outputs
each reach dozens of entries (17.5 ns from ``base[0]`` to a lane's
``fourth_stored``). In the window, the load and step enables of the
63 x 13 accumulator flops are formed by gates in series, each driving a
large tree (15.2 ns). The flow synthesises for area, so none of this was
seen in the block's own synthesis with a delay target (+3.88 ns without
wires). The repair after the clock tree brought the worst slack from
-4.46 to -2.74 ns in 350 iterations and stopped at -8.61 ns on the tree's
report. The rest of the chip placed within 1 ns of its period.

3. Pipelined inverse blocks
===========================

The fix went into the RTL of the blocks (deb9640, with the placement
report as its reason): the table is read in two registered steps by
predecoded rows, every setting, load and enable that reaches many flops
comes from flops replicated per group, and the decisions of a cycle are
taken in the cycle before. Placed alone with the flow's own synthesis the
blocks went from -4.07 and -3.42 ns to +1.41 and +1.52 ns (specification
section 4.4.7). The first value of a part now comes in cycle 11 instead
of 8, the largest table build takes 1,789 cycles, and the bench figures
did not move (2,005 millicycles a step, 14,444 cycles of frame latency).
The change also removed a fault that the unit bench then caught on the
earlier RTL: a second start one cycle after the first inserted a stale
value.

4. Second placement and clock tree (R17b)
=========================================

The second placement (deb9640, ten threads) leaves 158 endpoints failing
with ideal clocks, none deeper than 1.7 ns inside the blocks:

.. code-block:: text

   detailed place report_wns     wns max -2.90        (nominal wires)
   violating endpoints: 158      worst -3.550 ns      (sign-off's slow wires)
        1  -3.550  u_core.u_viterbi_1/rst_n
       26  -2.457  u_core.u_frame_sequencer.pack_steps_a
       16  -1.698  u_core.u_inverse_13.u_skips
       10  -1.416  u_core.u_frame_sequencer.read_bits_b

The decoders' reset (``memory_rst_n``, the core reset held off during
BIST) leaves a synchroniser flop, passes an inverter and an o21ai and then
a fanout tree of six ``sg13g2_buf_1`` levels that the placement's fanout
repair built, because the net also reaches every flop of the bank
arbiter. The sequencer's decode start runs from ``build_start`` through
``tables_usable`` into the enables of every decode setting.

After the clock tree and its repair every register meets setup with
propagated clocks on the placement's wire estimate at sign-off's factors
(0 failing endpoints). What remains is recovery at the partitions' reset
pins, which the stage's timing repair does not size (it inserted 19
buffers and resized 25 cells for setup, and 320 hold buffers):

.. code-block:: text

   cts final report_wns   wns max -3.43    tns max -171.97
   u_core.u_reset_control.u_sync_core.q[0] -> u_core.u_viterbi_1 (rst_n)   -3.43
   u_core.u_reset_control.u_sync_core.q[0] -> banks[3].u_bank.rd_data[57]  -0.54
   ring_sel -> u_core.u_ring.shift[24]  (hold, slow)                        -1.15

5. Global routing
=================

Global routing of R17b needed 16 of its 30 extra iterations and ended
with no overflow, on 15.9% of the resources (R15: 12.4% on the smaller
die):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2   1184327   302389   25.53%   0 / 0 / 0
   Metal3   1682545   416227   24.74%   0 / 0 / 0
   Metal4   1640027   171161   10.44%   0 / 0 / 0
   Metal5   2143255   166711    7.78%   0 / 0 / 0
   Total    6650154  1056488   15.89%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 9919425 um

The congestion of the fifth iteration (3,917 gcells, 3,737 of them
vertical) lay over banks 2 and 3 and the channel beside them, on the
bank BIST's read data (``bist_rd_data``, 1,543 of the marked nets), the
readers' tags and the banks' address registers: the wires that join the
north channel to the hub. After the stage's repair the worst setup path
is in reader 0, from a ``flight_tag`` flop that drives 0.57 pF with a
3.5 ns slew before its first buffer:

.. code-block:: text

   global route report_wns   wns max -1.72    tns max -19.52
   u_core.level[0].u_level_reader.flight_tag[40] -> u_core.level[0].u_level_reader.ready   -1.72

The recovery at the decoders' reset pins no longer appears among the
worst paths after this repair.

6. Registered decoder resets (R17c)
===================================

Each decoder's reset now comes from a synchroniser of its own, and the
sequencer registers its view of usable tables (5807e47). The third
placement reads -1.65 ns (TNS -50.9 ns, nominal wires, ideal clocks)
against R17b's -2.90 ns. After the clock tree the decoders' reset pins no
longer fail recovery. The worst path is now the address take between a
reader and its inverse block: the sequencer's routing flops select the
block's count for the reader, the reader decides its take, and the take
returns through the core's routing to the block's output queue, all in
one cycle and across the hub (-2.74 ns to ``u_inverse_13.slots[57]``,
TNS -158.6 ns). Slow-corner hold at the interface and ring inputs and at
the ring's shift register (-0.35 to -0.47 ns) is left to the repair after
global routing.

.. code-block:: text

   cts final report_wns   wns max -2.74    tns max -158.64
   u_core.u_frame_sequencer.inverse_21_reader[1] -> u_core.u_inverse_13.slots[57]   -2.74
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 18 instances: 18 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 353 hold buffers.

Global routing of R17c ends, like R17b's, with no overflow (15.91% of the
resources, 9.92 m of wire, 16 extra iterations). Its repair then closes
setup on every path at the flow's slow corner with sign-off's wire
factors, and leaves one hold miss:

.. code-block:: text

   global route report_tns   tns max 0.00
   global route report_wns   wns max 0.00
   hold: -> u_core.u_bank_arbiter.banks[3].u_bank.rd_data[27]   -0.07

With no overflow and setup met, detailed routing of R17c was started
(``make gemshorn_cdec-route``, twelve threads); it had not ended when this
record was written.

7. Before and after
===================

The table compares R16's chip (earlier RTL) with R17b.

.. table:: Chip, R16 against R17b

   ================================  ==================  ==================
   Item                              R16 (3d3f97b)       R17b (deb9640)
   ================================  ==================  ==================
   Chip level's own cells            42,808              83,314
   Core side                         2,750 µm            3,050 µm
   Die side                          3,490 µm            3,790 µm
   Placed WNS, ideal clocks          -1.06 ns (R15)      -2.90 ns
   After the clock tree, setup       +0.06 ns (R15)      met
   After the clock tree, recovery    --                  -3.43 ns
   Global routing, overflow          0 (12.4%)           0 (15.9%)
   After global routing, WNS         +0.06 ns (R15)      -1.72 ns
   R17c after global routing         --                  setup met, hold -0.07 ns
   ================================  ==================  ==================

8. Open
=======

- The address take between a reader and its inverse block must not span
  the core in one cycle: a small registered queue at each reader's
  address port, filled from the block, would keep the take local.
- Input hold at the ring and interface pads after the tree (ring_sel
  -1.15 ns at the slow corner) is left to the repair after global routing.
- Reader 0's ``flight_tag`` flops drive their loads unbuffered after
  global routing (0.57 pF); the route stage's slew repair has to buffer
  them before detailed routing.
- The chip was not routed, repaired, filled or signed off in this run;
  the own floorplan, IR and flat-timing checks have not run on it.
