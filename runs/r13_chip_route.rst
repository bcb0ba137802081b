..
   ==========================================================================
   r13_chip_route.rst : the chip routed, assembled and run through sign-off
   ==========================================================================

=====================================================
R13 Chip routed, assembled and run through sign-off
=====================================================

1. Run
======

R13 starts from R12's database after the clock tree (commit d0f5d66,
floorplan, placement and tree unchanged) with the chip's own global
routing capacities (commit 8134914), and goes on through detailed
routing, the antenna round, the final stage and the GDS. Global routing
ran on eight threads, detailed routing on twelve. The partition views
are those of R10.

2. Global routing
=================

R12's congestion report put its overflow in the channel between the bank
columns, level with the second bank row, and over the banks' edges
beside it. There a 7.2 µm routing cell had 12 vertical tracks of the 30
that Metal2 and Metal4 offer, where 13 to 19 were asked for. A count of
nets with pins on both sides of that bank row gave only 244, spread
across the channel, so the demand was not the cause. The capacity was:
the flow's layer setting keeps 65% of Metal2 and 50% of Metal3 back for
pin access, a figure chosen for the partition's 75% full rows, while the
chip's rows are about half full. The chip now keeps 35%, 30%, 10% and
10% of Metal2 to Metal5 back (``flow/gemshorn_cdec/fastroute.tcl``).

.. table:: Overflowed tracks in global routing, after each fifth extra iteration

   ==========  ========  ========  ========  ========  ========  ========
   Run         5         10        15        20        25        30
   ==========  ========  ========  ========  ========  ========  ========
   R12         14,645    3,087     1,130     830       1,595     1,197
   R13         3,391     379       10        0         --        --
   ==========  ========  ========  ========  ========  ========  ========

The figures are sums over the congestion report of each iteration. (The
message of commit 8134914 gives R13's counts of overflowed routing cells,
2,583, 301 and 10, rather than tracks.) R13 ended with no overflow and
13.1% of the resources used, in 7 minutes of routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          880507        172118           19.55%             0 /  0 /  0
   Metal3         1236115        247862           20.05%             0 /  0 /  0
   Metal4         1222064         92982            7.61%             0 /  0 /  0
   Metal5         1582332        132005            8.34%             0 /  0 /  0
   Total          4921018        644967           13.11%             0 /  0 /  0

The stock repair after global routing then took 3,387 s. Setup repair
left 85 endpoints at first; hold repair met all 953 endpoints that global
routing's parasitics showed (348 hold buffers, worst hold slack +0.081 ns
against the 0.08 ns margin), though it spent most of that time on the last
one, a decoder input (``u_viterbi_0/soft_count[1]``) whose fix kept
costing setup elsewhere.

The worst setup path after that repair was -1.99 ns, from the pad of
``if_data[5]`` to the scan input of the head of a chip chain, held to the
if_clk crossing bound of 10 ns of which the 9 ns input delay leaves 1 ns.
Functional modes hold scan_en low, but the kit's scan flop gives its scan
input's setup check no condition. These scan-in paths now keep shift
mode's 20 ns budget in the functional constraints (commit 22f28d5); on
the global-route database the four chain heads then pass by 8.05 to 9.28
ns (placement parasitics).

3. Detailed routing
===================

Detailed routing took 6,532 s on twelve threads and ended with no
violation after 15 iterations:

.. code-block:: text

   iteration   0      1      2      3     4    5    6    7   8   9  10  11  12  13  14
   violations  33232  16488  15248  1768  788  244  113  82  51  34  25  24  19  19  0

Nearly all of the violations in the first three iterations were Metal2
shorts and spacing (7,803 and 5,146 of 15,248 after the third). The
routed wire is 4.70 m long, with 456,685 vias, and no wire above Metal5.
