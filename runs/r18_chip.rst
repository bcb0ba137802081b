..
   ==========================================================================
   r18_chip.rst : chip rebuilt on a new machine and routed
   ==========================================================================

================================================
R18 Chip rebuilt on a new machine and routed
================================================

1. Run
======

The build folder was lost with the machine, so both levels were built
again from the committed files at 04572c3 (RTL of 5807e47, R17c's). The
partition came out as R17 to the last digit (runs/r17_partition.rst,
section 8). The chip ran ``make gemshorn_cdec-cts`` (ten threads, 33
minutes from synthesis to the clock tree), then the flow's ``grt`` and
``route`` targets (twelve threads), each checked with ``make -n`` first.

2. Placement, clock tree and global routing
===========================================

Every figure equals R17c's: placement -1.65 ns (ideal clocks, nominal
wires); the clock tree's repair inserted 13 buffers, resized 18 cells and
inserted 353 hold buffers; global routing (1,619 s) ended with no
overflow on 15.91% of the resources and 9.92 m of wire, and after its
repair setup met (WNS 0.00, TNS 0.00) with one hold miss of -0.07 ns.

The own floorplan check on the placed chip (``make gemshorn_cdec-check``)
passes 41 of 41: utilisation 50.8% of the 3,050 µm core (8,931,578 µm²,
at most 54%), spares 2,310 of 100,635 instances (2.30%, 110 clusters),
farthest flop 172.5 µm from a cluster, 0 signal nets above Metal5. Its
planted-fault test had stopped failing on utilisation and spare share at
the grown core; it now plants two banks and removes nineteen clusters,
and fails on every listed item again (56.6%, 1.91%).

3. Detailed routing
===================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.       (18th iteration)
   Total wire length = 7769932 um.
   Took 9502 seconds: detailed_route ...
   route_eco: before setup WNS -0.336 ns, TNS -0.352 ns; hold WNS -0.048 ns
   route_eco: 37 pins over the slew or capacitance limit
   route_eco: 120 nets over the antenna ratio

.. figure:: r18_chip_route.png

   R18 after detailed routing (5_2_route_drt.odb, ``make
   gemshorn_cdec-picture CHIP_PICTURE_STAGE=5_2_route_drt``): pad ring,
   six banks in two columns in the north, the inverse blocks east of the
   hub band, three decoder partitions in the south row, keep-out empty in
   the north-east corner.

Detailed routing ended clean after 2 h 38 min. The post-route hook's
repair (routing ECO, antenna rounds) was running when this record was
written; its result, the final stage, the repair stage, the GDS and the
chip's sign-off run were not reached in this session.
