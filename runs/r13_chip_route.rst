..
   ==========================================================================
   r13_chip_route.rst : the chip routed, with a first partial sign-off
   ==========================================================================

=====================================================
R13 Chip routed, with a first partial sign-off
=====================================================

1. Run
======

R13 starts from R12's database after the clock tree (commit d0f5d66,
floorplan, placement and tree unchanged) with the chip's own global
routing capacities (commit 8134914), and goes on through detailed
routing, the antenna rounds and the final stage. Global routing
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
input's setup check no condition. Every if_data path to a core_clk or
ring_clk register is such a scan-in path (the functional bits go to if_clk
registers only). Commit 22f28d5 gave these paths shift mode's 20 ns bound;
``signoff --early`` on the chip's synthesised netlist then failed its sdc
check (``set_max_delay: 20 (at most 10)``, a locked limit), so the change
was reverted (7c185d9). The paths stay open: they need a change to the
scan-in structure (for example the head of each chip chain taken in an
if_clk register first), not a looser constraint.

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

4. Antenna rounds
=================

After detailed routing the antenna check found 67 nets. The post-route
hook takes every decap and fill cell out, places the diodes, fills the
rows again and routes once more, up to three rounds:

.. table:: Antenna rounds after detailed routing

   =====  ==============  =======  ======================================  ==========
   Round  Nets before     Diodes   Router's violations per iteration       Wall time
   =====  ==============  =======  ======================================  ==========
   1      67              187      6015 1359 1239 85 44 43 43 0            about 65 min
   2      18              45       3150 981 876 12 6 6 0                   about 41 min
   3      10              19       1789 566 512 1 0                        about 31 min
   =====  ==============  =======  ======================================  ==========

Each round costs nearly as much as a fresh route. The fill is taken out
of the whole chip and placed again (231,561 filler cells), and the first
iteration of each round found thousands of violations where the
partition's round started from 14. After the third round two nets still
break the antenna rule (``reports/drt_antennas.log``), and the hook stops
there. The likely cause, not yet checked, is
that the refill does not put the same cells where the routed wires were
drawn around them. The next change to try is to take the fill out only
around the gates that the diodes protect.

.. image:: r13_chip_route.png
   :width: 350

5. Final stage
==============

The final stage wrote the database, netlist and SPEF of the routed chip.
Its GDS step then stopped: the chip's configuration named the bond pad's
GDS beside its LEF (``lef/bondpad_70x70.gds``), where the flow's platform
has none; the platform keeps it under ``gds/``, and the configuration now
names that file (9ac7bdb). With it the flow's GDS step merged the routed
chip (``6_final.gds``, 166 MB). The seal ring and fill assembly, its
density check, DRC, LVS and the full sign-off run were not reached.
Part of sign-off ran on the final database (``signoff run --only
routing,antenna,slack,parasitics``, commit 1a4f2c9, eight threads):

.. code-block:: text

   FAIL  antenna      2 nets break an antenna rule: net4508 on Metal3 (ratio 282.21, at most 200),
                      net4493 on Metal3 (ratio 331.52)
   PASS  parasitics   3 of 3
   FAIL  slack        49 of 60 items passed; hold met in every mode at every corner
     setup/func and mbist/slow   -2.489 ns, owner_valid[17] -> level 0 reader slot_cell[148]; 48 endpoints, -52.86 ns
     recovery/func and mbist/slow -0.690 ns, core reset synchroniser -> bank 5 read flops; 36 endpoints, -13.74 ns
     setup/func and mbist/typ    -0.712 ns, if_data[5] -> scan input of a chain head (scan-in path); 3 endpoints
     setup/func and mbist/fast   -0.205 ns, the same path; 1 endpoint
     setup/shift/slow            -13.14 ns, if_data[7] (chain 7's input, timed on ring_clk) -> the if_clk input
                                 register beat_data[7]; 7 endpoints, -89.42 ns

The shift-mode misses come from if_data pads that carry a chain's input
on one clock and functional data into if_clk registers, held to the
crossing bound; like the functional scan-in paths they need a change to
the scan-in structure or constraints that the locked limits allow. The
functional setup and recovery misses are real paths of the routed chip
(after global routing the flow's worst path was the -1.99 ns scan-in
path, with -5.87 ns in all), and want a timing ECO on the routed database.

6. GDS, own scripts and a longer sign-off run
==============================================

R13's final database was taken further at commit 83adc3a (floorplan
generator, assembly and check scripts unchanged from d26e314 on). The
machine was shut down before these runs ended, and R13's build folder was
lost with it, so the lines below are those read while the runs were going.

The assembly (``make gemshorn_cdec-gds``) wrote the whole-die GDS with
seal ring and fill in 1,587 s. The kit's density deck then failed it with
19 markers: M2.j (Metal2 below 35% over the die), M2Fil.h in 13 windows
and M3Fil.h in 5 windows (800 x 800 µm windows below 25%, mostly between
y 800 and 2,000 µm, over the logic). The fill squares sit on a fixed grid
and miss most of the room between Metal2 and Metal3 routes.

The project's own scripts on the final database gave:

.. table:: Own scripts on R13's final database

   ==============================  ==========================================  ======
   Check                           Figure                                      Result
   ==============================  ==========================================  ======
   Utilisation, flat               54.4% (at most 54.0)                        FAIL
   Spare cells                     1,071 of 55,775 instances, 1.92% (2%)       FAIL
   Farthest flop from a spare      197.7 µm (at most 250)                      pass
   Keep-out, pads, layers          as targeted                                 pass
   Scan shift, final netlist       8 chains, 2,489 x 3, 1,780 x 3, 253, 815    pass
   Reset check, four-state         chip 102 and partition 2,504 signals        pass
   IR at 1.25x, chip VDD           1.448% (share 1.5%), estimate               pass
   ==============================  ==========================================  ======

The IR figure is from the script after it took the grid's resistances from
the technology LEF (bf56231); the database holds other values for the
flow's own parasitics. The chip's VSS was not measured with that change.
Flat timing across the hierarchy (``scripts/flat_timing.tcl`` with the
levels' netlists and their antenna diodes) annotated every net and gave
func slow setup -1.545 ns (TNS -34.09 ns), func fast -0.261 ns, shift slow
-13.095 ns, and hold met at slow (+0.211 ns) and fast (+0.034 ns).

The full sign-off run (``signoff run signoff/gemshorn_cdec.toml -j 4``)
had these results when it was stopped. DRC had cleared two of its tiles
with no error; the others, and the gatesim, rtl, mutants, routing, goals,
faults, levels and record checks, had not reported.

.. code-block:: text

   PASS  lock, design 14/14, structure 6/6, placement, bench 17/17, crossings 12/12, grid 11/11,
         equiv 6/6, coverage 3/3, power 5/5, parasitics, corners 15/15, macros 11/11,
         exceptions 3/3, constrained 26/26, sdc 34/34, ir 2/2
   OPEN  size (42,866 cells, at most 37,500), antenna (2 nets), slack 49/60
   FAIL  electrical 13/28  slow: 221 pins over their slew limit, worst wire8681/A 6.91 ns (2.507);
                           75 pins over their capacitance limit, worst banks[2].rd_data[9]/Q 556 fF (300)
   FAIL  clocks 24/27      clock-pin slew at typical 618.77 ps (150) at banks[5].rd_data[55]/CLK,
                           6 of 6,408 pins, all on one tree net (clknet_8_149_0_core_clk_core_regs,
                           a buf_16 at (1712, 1651) µm reaching 1 mm to three leaf buffers and a flop)
   FAIL  lvs 25/26         two shorts between unconnected pins: the two reserved pads shared a net

The reserved pads now get nets of their own, joined to their bond pads
(6dc237b). That was seen to remove the shorts on a floorplan of R13's
netlist, not in an LVS run.
