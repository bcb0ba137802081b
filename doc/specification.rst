..
   ==========================================================================
   specification.rst : Gemshorn-CDEC functional and physical specification
   ==========================================================================

=====================================
Gemshorn-CDEC channel decoder
=====================================

1. Overview
===========

Gemshorn-CDEC is a channel decoder for DRM30 receivers. It decodes the
main service channel (MSC) and the service description channel (SDC) of
one programme from equalised soft cells delivered by the receiver's OFDM
front end, an FPGA, and returns the decoded bytes to that FPGA. The chip
is built in IHP SG13G2 with the kit's standard cells, SRAM macros and I/O
cells, in a square die of 64 pads.

The chip removes the cell interleaving, demaps each modulation level,
removes each level's bit interleaving and puncturing, runs one Viterbi
decoder per level, restores the multiplex order, removes the energy
dispersal and sends bytes tagged with their stream. The ports, the beat
format and the register map are given in the interface specification
(``doc/interface.rst``). This document gives the function exactly enough
for a bit-exact reference model, and derives the sizes, rates and margins.

The standard that the formats follow is ETSI ES 201 980, *Digital Radio
Mondiale (DRM); System Specification*, sections on energy dispersal,
multilevel coding, bit-wise interleaving, cell interleaving and the
mapping of QAM cells. Where this document departs from it, the departure
is stated.

2. Data flow
============

Soft cells travel from the west pads to the east pads in six stages:

1. The input port captures two 8-bit beats per cell on ``if_clk`` and
   passes whole 16-bit cells with their marker through an asynchronous FIFO
   into the ``core_clk`` domain.
2. The cell writer removes the cell interleaving on writing. Each arriving
   MSC cell is written, with a 16-bit masked write, to its place in the
   multiplex frame that it belongs to. SDC cells are written in arrival
   order to the SDC region.
3. Three level readers, one per modulation level, walk the channel bits of
   their level in coded order. Each forms the bit-deinterleaver address,
   reads the bank word that holds the cell, selects the I or Q component
   and passes it with the cell's weight to its demapper. A reader has two
   request ports to the banks. Where consecutive coded bits lie in one
   word, one read serves all of them.
4. Each demapper forms up to two soft bits a cycle for its level.
5. Each Viterbi decoder depunctures, forms branch metrics, runs the
   add-compare-select (ACS) recursion and traces back through its own
   two-port memory.
6. The output packer restores the multiplex order, removes the energy
   dispersal, forms bytes with a stream tag and passes them through an
   asynchronous FIFO to the output port on ``if_clk``.

The frame sequencer tracks transmission frames from the input markers,
owns the frame regions of the banks and starts each decode. The register
ring carries configuration in and status out on ``ring_clk``. Memory BIST
tests all nine macros at speed.

3. Formats
==========

3.1 Soft cell
-------------

A cell is 16 bits: ``I`` in bits 15:10, ``Q`` in bits 9:4 and the weight
``W`` in bits 3:0. ``I`` and ``Q`` are two's complement (-32 to 31). ``W``
is unsigned (0 to 15) and scales the cell's reliability, with 0 marking a
cell that carries no information. The front end scales the equalised cell
so that the constellation points lie at the values in the table below.

.. table:: Expected point positions on each axis

   ============  ==========================  =========================
   Modulation    Point positions             Label ``k`` of position x
   ============  ==========================  =========================
   64-QAM        ±4, ±12, ±20, ±28            x = 4 (7 − 2k), k = 0..7
   16-QAM        ±8, ±24                      x = 8 (3 − 2k), k = 0..3
   QPSK          ±16                          x = 16 (1 − 2k), k = 0..1
   ============  ==========================  =========================

Bit ``p`` of the label ``k`` belongs to level ``p`` (``k = b0 + 2 b1 + 4
b2``). This is the standard mapping of the DRM system specification for
64-QAM SM, 16-QAM and 4-QAM. The hierarchical 64-QAM modes (HMsym and
HMmix) are not supported.

3.2 Channel bits of a level
---------------------------

Each modulation level contributes two bits to every cell. Channel bit
``b`` of a level lies in cell ``b >> 1``, on ``I`` when ``b`` is even and
on ``Q`` when it is odd. For the MSC, with ``N_MUX`` cells a frame of which
``N1`` belong to part A, a level carries ``2 N_MUX`` channel bits: bits
``0`` to ``2 N1 − 1`` are part A and the rest are part B. For the SDC,
with ``N_SDC`` cells, a level carries ``2 N_SDC`` channel bits, all in
part B.

3.3 Soft bits
-------------

A soft bit is a 4-bit two's complement value from −7 to +7. A positive
value favours a coded 0, and 0 is an erasure. For component value ``y``
and level ``p``, with ``D_v`` the least ``|y − x|`` over the points ``x``
whose label has bit ``p`` equal to ``v``:

.. code-block:: text

   L = D_1 − D_0
   s = sign(L) · min(7, (|L| · W) >> 3)

The shift is a plain right shift of the non-negative product, so the
result is symmetric about zero.

4. Interleavers
===============

4.1 Permutation generator
-------------------------

Both interleavers use the permutation ``Π`` of the DRM system
specification for a length ``xin``:

.. code-block:: text

   s  = 2 ^ ceil(log2(xin))        q = s / 4 − 1
   Π(0) = 0
   Π(i) = (t0 · Π(i − 1) + q) mod s, applied again while Π(i) ≥ xin

with ``t0 = 5`` for cells, and ``t0 = 13`` (interleaver I0) or
``t0 = 21`` (interleaver I1) for bits. The recurrence is defined for
``xin`` of 5 or more. For lengths 1 to 4 the permutation is the identity,
``Π(i) = i``. The cell writer needs a position every fourth cycle at most,
and its generator takes one step a cycle into a queue of four positions,
which covers the longest run of skipped cell values (14, at ``N_MUX`` =
2,135). The bit deinterleavers need the inverse permutation, which section
4.4 derives.

4.2 Cell interleaving
---------------------

MSC cell ``i`` of transmission frame ``n`` (counted from the frame-start
cell, ``i = 0``) carries cell ``Π(i)`` of multiplex frame ``n − Γ(i)``,
with ``xin = N_MUX``. With the short interleaver ``Γ(i) = 0``. With the
long interleaver ``Γ(i) = i mod 5``. The cell writer therefore scatters:
it writes cell ``i`` to position ``Π(i)`` of the frame region of
multiplex frame ``n − Γ(i)``. SDC cells are not cell interleaved.

4.3 Bit interleaving
--------------------

Bit interleaving follows the DRM system specification (clause on
bit-wise interleaving). Channel bit ``i`` of a part carries coded bit
``Π(i)``, so coded bit ``j`` lies at channel bit ``Π⁻¹(j)``. Part A
(``xin = 2 N1``), part B (``xin = 2 (N_MUX − N1)``) and the SDC
(``xin = 2 N_SDC``, all in part B) are interleaved on their own. Every
level of a stream has the same part lengths, because each level carries
two channel bits a cell. The interleaver of each level is listed below.

.. table:: Bit interleaving by stream and level

   ===================  ===============  ===============  ===============
   Stream               Level 0          Level 1          Level 2
   ===================  ===============  ===============  ===============
   MSC 64-QAM SM        none             I0 (t0 = 13)     I1 (t0 = 21)
   MSC 16-QAM SM        I0 (t0 = 13)     I1 (t0 = 21)     --
   SDC 16-QAM           I0 (t0 = 13)     I1 (t0 = 21)     --
   SDC QPSK             I1 (t0 = 21)     --               --
   ===================  ===============  ===============  ===============

A reader gathers the coded bits of its level in order, so for coded bit
``j`` of a part it reads channel bit ``Π⁻¹(j)`` of that part. The
addresses come from two inverse address blocks (section 4.4), one for each
interleaver, and each block serves one reader at a time. The block of
each reader is fixed for a decode by the stream and modulation, as listed
below.

.. table:: Inverse address block of each reader

   ===================  ====================  ====================  ====================
   Stream               Reader 0              Reader 1              Reader 2
   ===================  ====================  ====================  ====================
   MSC 64-QAM SM        words, no block       I0 block              I1 block
   MSC 16-QAM SM        I0 block, two lanes   I1 block              --
   SDC 16-QAM           I0 block, two lanes   I1 block              --
   SDC QPSK             I1 block              --                    --
   ===================  ====================  ====================  ====================

Level 0 of 64-QAM is not bit interleaved, and reader 0 reads it by words,
so one read serves up to eight channel bits.

4.4 Inverse bit addresses
-------------------------

A reader of a bit-interleaved level gathers coded bits ``j = 0, 1, 2, ...``
of a part and fetches channel bit ``Π⁻¹(j)`` for each. No table of ``Π⁻¹``
fits beside the frame regions, so each bit interleaver has an inverse
address block (``cdec_inverse_block``) that computes ``Π⁻¹(j)`` from the
length of the part. The t0 = 13 block has two lanes and the t0 = 21 block
one. A block builds checkpoint tables for MSC part A, MSC part B and the
SDC from the core's copy of the configuration, and then streams
``Π⁻¹(0), Π⁻¹(1), ...`` of one part at a time to the reader that the mode
routes to it.

4.4.1 Orbit index
~~~~~~~~~~~~~~~~~

Without the skip rule, the recurrence ``y(k + 1) = (t0 y(k) + q) mod s``
from ``y(0) = 0`` visits all ``s`` values, because ``t0 = 1 mod 4`` and
``q`` is odd. ``Π(i)`` is the ``i``-th value of this orbit below ``xin``,
so for the orbit index ``k(j)`` of ``j``, with ``y(k(j)) = j``:

.. code-block:: text

   Π⁻¹(j) = k(j) − S(k(j))
   S(k)   = number of values of at least xin among y(0) .. y(k − 1)

Summing the recurrence gives ``y(k) = q (t0^k − 1) / (t0 − 1) mod s``, so
the orbit index is a discrete logarithm:

.. code-block:: text

   t0^k(j) = z (mod 4 s),   z = 1 + 4 w,   w = G j mod s
   G       = q⁻¹ (t0 − 1) / 4 mod s,       q⁻¹ = −(1 + s/4 + s²/16) mod s

The term ``s²/16`` matters only at ``s = 8``. Because the lanes take ``j``
in order, ``w`` is kept in an accumulator that adds ``LANES · G`` for each
group of values.

4.4.2 Discrete logarithm
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane multiplies ``z`` (taken modulo 2^15) by factors ``(1 − 2^i)``,
``i = 2 .. 7``, until it is 1 modulo 2^8. While ``z = 1`` modulo ``2^a``,
the factor ``(1 − 2^i)`` with ``a ≤ i < 2a`` clears bit ``i`` of ``z`` and
changes no other bit below ``2a``. The digits ``d2`` and ``d3`` are
therefore bits 2 and 3 of ``z``, and ``d4`` to ``d7`` are bits 4 to 7 of
``z`` after the first two factors. What remains is ``z' = 1 + 2^8 x`` with
a 7-bit ``x``, and its logarithm is linear in ``x``, because
``(1 + 2^8 a)(1 + 2^8 b) = 1 + 2^8 (a + b)`` modulo 2^15. With logarithms
to the base ``t0`` modulo 2^15:

.. code-block:: text

   k = (d2 λ2 + d3 λ3 + ... + d7 λ7 + 64 (μ x mod 128)) mod 2^13,  then k mod s
   λi = −log(1 − 2^i) mod 2^13,   μ = log(257) / 64

Each stage costs one or a few subtractions of shifted copies of ``z`` and
no general multiplication, and ``k mod 64`` is known after the second
stage, because the ``x`` term is a multiple of 64. The constants are listed
below.

.. table:: Logarithm constants

   ======  ======  ======  ======  ======  ======  ======  ======
   t0      λ2      λ3      λ4      λ5      λ6      λ7      μ
   ======  ======  ======  ======  ======  ======  ======  ======
   13      1,907   7,210   100     3,336   2,832   6,688   17
   21      3,505   4,686   4,428   6,488   3,504   1,888   123
   ======  ======  ======  ======  ======  ======  ======  ======

4.4.3 Skip count
~~~~~~~~~~~~~~~~

``S(k)`` is taken from a checkpoint table at every 64th orbit index and a
partial count over the orbit values between the checkpoint and ``k``:

.. code-block:: text

   S(k) = T[c] + P,   c = floor(k / 64),   m = k mod 64
   T[c] = S(64 c)
   P    = number of r in 1 .. m with y(k − r) ≥ xin

Stepping back from ``y(k) = j`` gives values that are affine in ``j``:

.. code-block:: text

   y(k − r) = (A_r j + C_r) mod s
   A_r = t0^−r,   H_r = t0^−1 + ... + t0^−r,   C_r = H_r − (s/4) (H_r mod 4)   (mod 2^13)

A window of 63 accumulators holds ``A_r j + C_r`` modulo 2^13 for
``r = 1 .. 63`` and the group of values at issue. Each adds ``LANES · A_r``
when a group is issued, so no product is formed. The second lane compares
the accumulator plus ``A_r``. Each entry is masked to ``s`` and compared
with ``xin`` as the group is issued, the compares for ``r ≤ m`` are counted
in four groups of 16 in the second lane stage, and the groups are added in
the third. At a start the window is loaded for ``j = 0``. Its start values
``C_r`` differ from ``H_r`` only in the two bits below the top bit of
``s``.

4.4.4 Checkpoint table
~~~~~~~~~~~~~~~~~~~~~~

Each entry holds the checkpoint as an offset from the straight line
through ``S(0) = 0`` and ``S(s) = s − xin``:

.. code-block:: text

   E[c] = T[c] − floor(c (s − xin) / (s / 64)) + 37

Over every length from 5 to 8,192 and both t0, ``T[c]`` lies within −37
and +71 of the line, so ``E[c]`` is 0 to 108 and fits in 7 bits.
``T[0] = 0`` is not stored. A lane forms the line as
``floor(c g / 128)``, where ``g`` is ``s − xin`` shifted left until the
top bit of ``s − 1`` lies in bit 12, so that the shift does not depend on
``s``. The larger MSC part takes the table from index 0 and the smaller
one from index ``s_large / 64``, a power of two above every checkpoint of
the smaller part, so the index is the region base ORed with ``c``. The
sizes are given below.

.. table:: Checkpoint table of one block

   ============================  ===========  =======
   Region                        Base         Entries
   ============================  ===========  =======
   Larger MSC part, s ≤ 8,192    0            127
   Smaller MSC part, s ≤ 4,096   s_large/64   63
   SDC, s ≤ 2,048                192          31
   Indices, held in flops        --           224, 222 x 7 bits
   ============================  ===========  =======

Indices 0 and 192 only ever stand for checkpoint 0, which is 0 and is
never read, so they hold no flops.

The larger and smaller MSC parts together need at most 12,288 / 64 = 192
indices whenever ``xin_a + xin_b ≤ 8,192``, which ``N_MUX ≤ 3,840``
ensures.

4.4.5 Table build
~~~~~~~~~~~~~~~~~

``build_start`` takes the three lengths and clears ``tables_ready``. The
block then runs the forward recurrence over the orbit of part A, part B and
the SDC in turn, eight orbit values a cycle, with jump constants ``t0^k``
and offsets ``q (1 + t0 + ... + t0^(k−1)) = (s/4) (sum mod 4) − sum``
(mod ``s``), so that no product with ``q`` is formed. Entry ``c`` is
written in the cycle after the orbit values up to ``64 c − 1`` have been
counted. A part of ``s ≥ 128`` takes ``8 (s/64 − 1) + 6`` cycles, any other part 4
cycles, and the build three cycles more, because a table write reaches
its entry two cycles after it is decided and ``tables_ready`` waits for
it. The largest configuration (``s`` of 8,192, 4,096 and 2,048) is built
in 1,789 cycles.

``tables_ready`` is low from reset and from ``build_start`` until the SDC
table is complete. A ``start`` while ``tables_ready`` is low is ignored,
and a ``build_start`` abandons the running part. The table, the window and
every other flop of the block are reset by ``rst_n``.

4.4.6 Pipeline and rates
~~~~~~~~~~~~~~~~~~~~~~~~

Every setting and every control signal of a block is held in flops, one
copy for each group of units that it drives, so that no cycle has more
than one net of high fanout on any path. The settings of a part pass
through three registers after ``start``: the length, then the mask
``s − 1`` with the gap ``s − xin``, then copies for the issue, for each
group of eight window entries, for each lane and for the build. The
loads, issues and pipeline enables of a cycle are decided in the cycle
before. The window has an update and a load flop for each group of four
entries. The table is read in two steps, first a row of four entries by
predecoded row-group and row lines, then the entry by its column, so that
no stage both decodes an index and selects among many entries.

The cycles of a part are listed below, counted from the cycle in which
``start`` is high.

.. table:: Pipeline of a part

   ===============  ===================================================
   Cycle            Work
   ===============  ===================================================
   0                ``start``: ``xin`` and ``part`` taken
   1                mask ``s − 1`` and gap ``s − xin``
   2                aligned gap, table region, lane arguments, copies
   3                window, lane arguments and remaining count loaded
   4 (issue)        stage 1 of the first group: digits ``d2`` to ``d7``,
                    ``k mod 64``, window compares taken
   issue + 1        stage 2: high orbit index bits, compares counted in
                    four groups of 16
   issue + 2        stage 3: ``k``, partial count ``P``, table row lines
   issue + 3        stage 4: table row read, products of the straight
                    line, ``k + 37 − P``
   issue + 4        stage 5: table column, ``k + 37 − P − line``
   issue + 5        stage 6: ``k + 37 − P − line − E`` into the result
                    register
   issue + 6        result written into the output queue
   issue + 7        value offered
   ===============  ===================================================

The first value of a part is offered in cycle 11, and each value 7 cycles
after its issue. Lengths 1 to 4 give the identity from the issue without
the lanes, first offered in cycle 5. A length of 0 offers nothing. The
pipeline stands still in the cycle after ``start`` or ``build_start``, and
the lanes drop the values of the previous part at its end, so a second
``start`` may follow the first in the next cycle.

The lanes of a block run in step. Results enter an output queue of
``3 · LANES`` values, from which ``value`` and ``count`` are driven. The
pipeline moves only in cycles where the queue would have room for a whole
group even if nothing were taken in the cycle before, and that decision is
held in flops, so ``advance`` reaches only the slots of the queue and its
level. An ``advance`` above ``count`` is taken as ``count``. In steady
state a block offers ``LANES`` values a cycle, the two-lane block in pairs
``j, j + 1``. A reader that takes everything receives the 7,680 values of
the largest part in 3,850 cycles from the two-lane block and in 7,690
cycles from the one-lane block.

The ports of a block are listed below.

.. table:: Ports of cdec_inverse_block

   ==================  =====  ======================  ===================================================
   Port                Dir.   Width                   Function
   ==================  =====  ======================  ===================================================
   ``build_start``     in     1                       pulse, lengths taken in this cycle
   ``build_xin_a``     in     13                      ``2 N1``
   ``build_xin_b``     in     13                      ``2 (N_MUX − N1)``
   ``build_xin_sdc``   in     13                      ``2 N_SDC``
   ``tables_ready``    out    1                       all three tables built
   ``start``           in     1                       pulse, ``part`` and ``xin`` taken in this cycle
   ``part``            in     2                       0 MSC part A, 1 MSC part B, 2 SDC
   ``xin``             in     13                      length of that part, as built
   ``advance``         in     2                       values taken this cycle, at most ``count``
   ``count``           out    2                       values offered, 0 to ``LANES``
   ``value``           out    ``LANES`` x 13          ``value[0]`` = ``Π⁻¹`` of the oldest value not taken
   ==================  =====  ======================  ===================================================

Note that a length of 8,192 cannot be given on the 13-bit ports. The
largest length that occurs is 7,680.

4.4.7 Size and timing
~~~~~~~~~~~~~~~~~~~~~

The checkpoint spacing of 64 was chosen by synthesising one lane, made of
its window, discrete logarithm, partial count and final subtraction
without a table, at spacings 32 and 64, and the table with one and two
read ports. Synthesis was Yosys (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` against the slow library, 1.08 V and 125 C,
``stat -liberty``), without wires, buffering or scan, on the first
version of the lanes, so the figures are estimates. The results are given
below.

.. table:: Checkpoint spacing (Yosys, slow library, without wires)

   ======================================  =================  =================
   Part                                    Spacing 32         Spacing 64
   ======================================  =================  =================
   One lane with window, no table          4,790 cells        8,331 cells
                                           506 flops          932 flops
                                           64,549 µm²         113,754 µm²
   Table, one read port                    9,747 cells        4,825 cells
                                           3,122 flops        1,554 flops
                                           254,306 µm²        127,201 µm²
   Table, two read ports                   12,659 cells       6,280 cells
                                           295,420 µm²        147,594 µm²
   One lane and its table                  14,537 cells       13,156 cells
                                           318,855 µm²        240,955 µm²
   Both blocks                             47,138 cells       42,894 cells
                                           792,579 µm²        630,837 µm²
   ======================================  =================  =================

Spacing 128 was not synthesised. By the trend above, its window would grow
by more than its table shrinks.

Each block was also placed alone with the flow's own settings: synthesis
by the flow's script (``read_slang``, ABC area script, clock period
10 ns), a floorplan at 45% utilization, global placement, the repair of
slew, capacitance and fanout that the flow's placement runs (Liberty
limits fanout to 8) and detailed placement. Timing was taken with OpenSTA
on the placement estimate of the wires at the slow corner, with the wire
capacitance scaled by 1.12 as sign-off scales it, ideal clocks, 0.3 ns
setup uncertainty, an input delay of 1 ns on ``start``, ``part``,
``xin`` and the build ports, 3 ns on ``advance``, and 3 ns output delay.
No timing repair was run and no scan flops were inserted, so the figures
are estimates of the chip's. They are given below.

.. table:: Inverse address blocks placed alone (slow corner, estimate)

   =============================  =========  =======  ===========  =============
   Block                          Cells      Flops    Area (µm²)   Setup slack
   =============================  =========  =======  ===========  =============
   t0 = 13, two lanes             33,808     3,850    442,866      +1.41 ns
   t0 = 21, one lane              24,616     3,495    350,281      +1.52 ns
   =============================  =========  =======  ===========  =============

Cells include the buffers of the placement repair. In the t0 = 13 block
the worst path runs from ``advance`` to the queue slots, and the worst
path between flops (+2.06 ns) from the orbit register of the build to its
lookahead register. In the t0 = 21 block the worst path is the build's
lookahead register at the start of a part. The earlier structure, with the
table read by a 224-way multiplexer in one cycle and one flop for each
setting and enable, placed the same way at −4.07 ns (t0 = 13) and
−3.42 ns (t0 = 21), and at −8.2 ns in the chip placement of run R17.

The duplicated flops are held by a ``keep`` attribute on their processes
and are separate array elements, because synthesis otherwise merges
flops with equal inputs, and merges equal bits of one vector even when
they are kept.

5. Convolutional code
=====================

5.1 Mother code
---------------

The mother code has constraint length 7 and rate 1/4 with the generators
133, 171, 145 and 133 (octal), coded bits 0 to 3 in that order. For input
bit ``a_t`` at trellis step ``t``, with ``v = {a_t, a_(t−1), ...,
a_(t−6)}`` as a 7-bit vector with ``a_t`` in bit 6, coded bit ``k`` is the
parity of ``v & g_k``. The state before step ``t`` is ``S_t = v[5:0]``
and the state after it is ``S_(t+1) = {a_t, S_t[5:1]}``. Each level is
one trellis over part A and part B, followed by six tail steps with input
0, so the trellis starts and ends in state 0.

5.2 Puncturing
--------------

Puncturing is programmed for each level and part as a period of ``P``
steps (1 to 8) and a keep mask of 32 bits, in which bit ``4 j + k`` keeps
coded bit ``k`` at step ``j`` of the period. Step ``t`` of a part uses
period step ``t mod P``. The six tail steps use a 24-bit tail mask in the
same layout (bit ``4 j + k`` for tail step ``j``). The transmitted order
within a step is coded bit 0 to 3. Part A takes ``STEPS_A`` steps and
part B ``STEPS_B`` steps, so a level decodes ``STEPS_A + STEPS_B``
information bits and ``T = STEPS_A + STEPS_B + 6`` trellis steps.

The decoder takes soft bits from its reader as one stream: part A's
channel bits in coded order, then part B's. It takes exactly as many as
its masks keep. If the stream runs out, the reader supplies erasures; at
the end of a decode, unused channel bits are discarded. A configuration
whose part A keeps a number of bits other than ``2 N1`` decodes to wrong
data, but never stalls the chip.

5.3 Branch metric
-----------------

Depuncturing inserts an erasure (soft value 0) for every coded bit that
the mask drops. For coded bit ``c_k`` and soft bit ``s_k`` the bit cost is
``7 + s_k`` when ``c_k = 1`` and ``7 − s_k`` when ``c_k = 0``. The branch
metric is the sum of the four bit costs, from 0 to 56.

5.4 Add-compare-select
----------------------

Path metrics are 10-bit unsigned values in modulo-1024 arithmetic. At the
start of a decode state 0 holds 0 and every other state holds 128. For
each new state ``S'``, the two predecessors are ``p0 = {S'[4:0], 0}`` and
``p1 = {S'[4:0], 1}`` and the input bit is ``S'[5]``. With ``m0`` and
``m1`` the candidate metrics (predecessor metric plus branch metric, mod
1024), the decision is ``d = (m1 − m0) mod 1024 ≥ 512``, so a tie keeps
``p0``. The new metric is ``m1`` when ``d = 1`` and ``m0`` otherwise.
Because the metric spread is bounded by 6 × 56 + 128 = 464, below 512,
the modulo comparison is exact and no normalisation is needed.

With ``ACS_UNITS = 32``, a step takes two cycles. The first computes new
states 0 to 31 and the second states 32 to 63. Each cycle writes one
32-bit decision word, bit ``x`` holding the decision of state ``32 h + x``
in half ``h``.

5.5 Traceback
-------------

Decisions are kept for 256 steps in the traceback memory, at word address
``{t[7:6], t[5:0], h}`` for step ``t`` and half ``h``. The decoded bit of
step ``t`` is the input bit ``a_t`` on the survivor path that ends in
state 0 after step ``c(t)``:

.. code-block:: text

   c(t) = min(64 · floor(t / 64) + 191, T − 1)

Tracing back from state ``S`` after step ``t``, the bit is ``a_t = S[5]``
and the state before the step is ``{S[4:0], d_t(S)}``. The tail steps'
decoded bits are discarded.

Block ``b`` of 64 steps therefore converges over the 128 steps that follow
it. The read port cannot trace 128 steps of convergence and 64 of
decoding in the 128 cycles that a block takes, so the convergence is
traced forward instead. For each block the ACS array carries, beside the
path metrics, a 6-bit origin for every state: at the block's end, step
``64 b + 63``, each state's origin is set to the state itself, and at
every later step each new state takes the origin of the predecessor that
it selects. After step ``64 b + 191`` the origin of state 0 is the state,
after step ``64 b + 63``, of the survivor path ending in state 0, and the
traceback decodes block ``b`` from there through the memory, 64 steps in
128 cycles. Two sets of origins alternate, because the windows of
consecutive blocks overlap by 64 steps. The blocks whose ``c(t)`` is
``T − 1`` are decoded along the survivor path that ends in state 0 after
the last step: the last block from state 0, and the one or two before it
from the origins that their sets hold for state 0 after the last step, so
that at most 192 steps are traced and the blocks still leave in order.

Port A overwrites the words of block ``b`` when step ``64 (b + 4)`` is
written. The traceback of block ``b`` runs while steps ``64 b + 192`` to
``64 b + 255`` are computed, so no read meets a word that has been
overwritten. One stall enable holds the soft-bit intake, the ACS array,
the origins, the decision writes and the traceback together, so a stall
cannot break this order.

Decoded bits come out of the traceback in reverse order, one block at a
time, and pass through two 64-bit reversal buffers, so that one block is
emptied while the next fills. The decoder delivers 64-bit words in
decoding order, the first decoded bit in bit 63.

With 128 steps of convergence from state 0, the decoder makes no errors
on noiseless frames at rate 8/9, where 60 steps lost bits even without
noise (reference model, 100 noiseless frames a rate).

6. Frames and decoding
======================

6.1 Transmission frames and restarts
------------------------------------

The sequencer counts transmission frames from the frame-start marker. A
transmission frame is complete when ``N_MUX`` MSC cells have arrived
since its frame-start marker. Further MSC cells before the next
frame-start marker are dropped and counted. A frame-start marker that
arrives before the frame is complete ends it as incomplete.

A restart happens after a chip reset, a core reset, an interface reset,
a configuration apply or a memory BIST run. A restart of the core domain
(all of these except the interface reset) also starts a build of the
inverse address tables from the core's copy of the configuration (section
4.4.5), and no decode starts until the build is complete. The largest
build takes 1,789 cycles. A decode that falls due during a build waits
for it and is never skipped for it. With the long interleaver the build
ends long before the first frame that a restart lets through, but an SDC
block or a short-interleaver frame can fall due during a build (an SDC
block of 200 cells is complete about 800 cycles after the frame-start
marker). A configuration is taken only while no decode is running or
waiting (section 6.4), so a build never runs under a decode. After a
restart the input accepts cells only from the next frame-start marker, which begins
transmission frame 0. Multiplex frame ``m`` is decoded only when
transmission frames ``m`` to ``m + D − 1`` (``D = 5`` with the long
interleaver, 1 with the short) have all arrived complete since the
restart. At the end of transmission frame ``n`` the sequencer takes
multiplex frame ``n − D + 1``: it is decoded if complete and otherwise
counted in ``FRAMES_SKIPPED``. With the long interleaver the first four
multiplex frames after a restart are therefore skipped.

6.2 Frame regions
-----------------

The banks hold six frame regions, an SDC region and two output regions.
Multiplex frame ``m`` uses frame region ``m mod 6``. With the long
interleaver, transmission frame ``n`` writes the regions of multiplex
frames ``n − 4`` to ``n``, while the frame completed at the end of frame
``n − 1`` is decoded from the sixth. A cell whose region is being decoded
or waits to be decoded is dropped and counted, and its multiplex frame is
skipped. This happens only when consecutive frame starts are less than
about 16,000 core cycles apart, which no DRM30 signal does.

6.3 SDC block
-------------

SDC cells arrive ahead of the frame-start marker of the first frame of a
superframe. The SDC block is complete when ``N_SDC`` SDC cells have
arrived since the last frame-start marker; further SDC cells are dropped
and counted. A frame-start marker that arrives after one or more SDC cells
of an incomplete block discards the block and counts it in
``SDC_SKIPPED``. An SDC block that
arrives before the first frame-start marker after a restart is dropped.
SDC cells that arrive while the previous SDC block is being decoded are
dropped and counted, and their block is counted in ``SDC_SKIPPED``.

6.4 Decode order
----------------

An MSC decode starts when a multiplex frame is complete and the previous
frame's output regions have drained. The levels are decoded in parallel and
independently, and levels 1 and 2 do not use level 0 decisions. An SDC
decode starts when its block is complete and no MSC decode is running. An
MSC decode that becomes due during an SDC decode waits for it. Decodes start
one at a time, in the order in which they fell due, and each waiting MSC
frame holds its region. MSC and SDC decodes never overlap, and their bytes
leave in the order in which the decodes started. A configuration apply is
taken at a frame-start marker only while no decode is running or waiting,
and no decode starts until the inverse address tables of the new
configuration are built.

With 64-QAM all three decoders run. With 16-QAM only decoders 0 and 1 run.
The SDC uses decoder 0 (QPSK) or decoders 0 and 1 (16-QAM).

6.5 Output order and energy dispersal
-------------------------------------

The decoded bits of an MSC frame leave in multiplex order: level 0 part A,
level 1 part A, level 2 part A, then level 0 part B, level 1 part B and
level 2 part B. The SDC block's bits leave as level 0, then level 1. The
energy dispersal sequence is added to this stream. Its generator is the
polynomial x^9 + x^5 + 1, set to all ones at the start of every multiplex
frame and of every SDC block:

.. code-block:: text

   r = 9'h1FF
   for each bit:  p = r[8] ^ r[4];  out = in ^ p;  r = {r[7:0], p}

The stream of each part (part A, part B, SDC) is cut into bytes, first bit
in bit 7. A part's last byte is filled with zeros after the scrambled bits.
Each byte carries the tag of its part.

The packer reads decoder 0's words where the decoder holds them, so
decoder 0 is held while the packer serves levels 1 and 2 of part A.
Decoders 1 and 2 write their words to their own output regions in the
banks, and the packer reads them back in order, one word at a time.

7. Bank organisation
====================

The six single-port 1024 x 64 banks hold four cells a word, cell ``c`` of
a word in bits ``16 c + 15`` to ``16 c``. A region's word ``w`` lies in
bank ``w mod 6`` at bank address ``base + floor(w / 6)``, so every region
is spread evenly over the six banks. The region layout is listed below.

.. table:: Bank regions

   ======================  =======  =======================  ====================
   Region                  Words    Bank addresses           Contents
   ======================  =======  =======================  ====================
   Frame region r (0..5)   960      160 r to 160 r + 159     one multiplex frame
   SDC region              180      960 to 989               one SDC block
   Output, level 1         96       990 to 1005              6,144 decoded bits
   Output, level 2         108      1006 to 1023             6,912 decoded bits
   ======================  =======  =======================  ====================

A frame region holds 3,840 cells, the SDC region 720 cells. The output
regions hold the largest level 1 and level 2 decodes of any mode: level 1
at 4/5 and level 2 at 8/9 with ``N_MUX = 3,840`` need 6,144 and 6,827
bits. Within an output region, word ``w`` holds decoded bits ``64 w`` to
``64 w + 63``, the first in bit 63.

The arbiter grants each bank to one of eight requesters a cycle: the cell
writer, the two ports of each of the three level readers, and the output
region port. The cell writer has the highest priority, because the input
never stalls. The output region port comes next and serves decoder word
writes ahead of packer reads. The six reader ports share the rest in
round-robin order. A request that loses waits and is granted in a later
cycle. A bank read returns its data at a reader port three cycles after
the grant (request register, macro access and read-data register at the
macro), and at the output region port four cycles after the grant,
through one more return register in the arbiter. Each reader registers
only the 10 bits of the component and weight that it needs. The
cell writer writes one whole cell a request, and every write mask covers
whole cells.

8. Rates and latency
====================

The budget is for ``ACS_UNITS = 32``, for which the lanes of section
4.4.6 are sized. With 64 units a step would take one cycle and would need
twice the lanes. The sustained workload is 64-QAM SM
with ``N_MUX = 3,840`` and the highest code rates (level 0 at 2/3, level 1
at 4/5, level 2 at 8/9), all three decoders busy.

.. table:: Latency budget of the sustained workload

   ==============================================  ====================
   Item                                            Core cycles
   ==============================================  ====================
   Level 2 steps: 2 x 3,840 x 8/9 + 6 tail         6,833
   Decode at two cycles a step                     13,666
   Bank conflicts, 10% of the rate                 1,518
   Final traceback of the last blocks              under 400
   Reversal, packing, FIFO and output port         under 200
   Total                                           about 15,800 of 16,000
   ==============================================  ====================

A decoder takes one step every two cycles at every code rate, so its reader
must supply ``1 / R`` soft bits a step, or ``1 / (2 R)`` a cycle. The lowest
code rates of DRM30 are 1/4 for 64-QAM level 0, which reader 0 reads by
words, 1/3 for 16-QAM level 0, which takes 1.5 soft bits a cycle from the
two lanes of the I0 block, and 1/2 for the QPSK SDC, which takes one soft
bit a cycle from the I1 block. Levels 1 and 2 of 64-QAM and level 1 of
16-QAM run at R = 1/2 or higher and take at most one soft bit a cycle from
one lane. A level programmed below the rate of its lanes still decodes
correctly, at the lanes' rate. Below the DRM30 rates, a level's reads can
also slow the other levels. The goals hold at DRM30 rates. The QPSK SDC at
1/4 belongs to robustness mode E, which this chip does not serve. The bench
decodes it bit-exact and reports its step figure (4,040 millicycles a step,
one address a cycle), which lies outside the requirement. The read loads of
the worst cases are given below.

.. table:: Bank reads per core cycle

   =================================================  ==============
   Case                                               Reads a cycle
   =================================================  ==============
   64-QAM, rates 2/3, 4/5, 8/9 (workload)             0.09 + 0.63 + 0.56 = 1.28
   64-QAM, rates 1/4, 1/2, 3/4, level 0 by words      0.25 + 1.0 + 0.67 = 1.92
   16-QAM MSC or SDC at 1/3 and 2/3                   1.5 + 0.75 = 2.25
   QPSK SDC at 1/2                                    1.0 on one reader
   =================================================  ==============

Level 0 of 64-QAM is not bit interleaved, so one read serves up to eight
channel bits. The cell writer adds at most 0.25 writes a cycle.

The sustained workload draws the most power among the MSC cases that the
bench runs, with all decoders busy. The low-rate frames read the banks
more often, so the bench measures both, and the larger power is scaled by
1.25 for the IR-drop report.

The bench reports two figures: ``frame_latency_cycles``, from the last
cell of a multiplex frame at the input pins to its last byte at the output
pins, and ``millicycles_per_step``, the slowest decoder's busy cycles per
trellis step times 1,000, read from the ``CYCLES_L*`` registers. Busy
cycles run from the start of a decode to its last ACS step, less the
cycles in which the decoder is held by its output. The goals are 16,000
and 2,222. The latency goal holds for DRM30 configurations, in which every
level is split at ``N1`` and runs at the standard's code rates. The
step-rate goal holds for the workload and the low-rate frames. Each decode
adds a start-up of about 15 busy cycles for 64-QAM level 0, which is read by
words, and about 30 for the interleaved levels.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The three clocks are mutually asynchronous, and every crossing goes
through ``cdec_sync`` or ``cdec_async_fifo``.

.. table:: Clocks

   ============  ======  =========  ================================
   Clock         Pad     Period     Domain
   ============  ======  =========  ================================
   ``core_clk``  north   10 ns      core logic, banks, decoders
   ``if_clk``    north   20 ns      input and output ports
   ``ring_clk``  south   40 ns      register ring
   ============  ======  =========  ================================

Each decoder's clock is gated by a ``cdec_clock_gate`` (``sg13g2_slgcp_1``)
while it is idle. The gate is held open while ``mbist_en`` is high, so
that the decoder's BIST engine and traceback memory are clocked, and its
test enable is ``scan_en``.

9.2 Resets
----------

``rst_n`` resets every domain. It is asserted asynchronously and released
through a ``cdec_reset_sync`` in each domain. The ring's ``CORE_RESET`` and
``IF_RESET`` bits are soft resets of one domain each. Each is synchronised
into every domain that it affects and is both asserted and released on
that domain's clock, so running logic sees only synchronous changes.

Each asynchronous FIFO is reset as a unit from both of its domains'
resets, so its pointers never disagree. The input port accepts nothing
while either side of the input FIFO is in reset, and ``out_valid`` stays
low while either side of the output FIFO is in reset. The register file
on ``ring_clk`` and the core's copy of the configuration are reset only by
``rst_n``. In ``shift`` mode (``test_mode = 1``) the reset synchronisers
are bypassed, so that the scan clocks and ``rst_n`` control every flop.

9.3 Modes
---------

The chip has three timing modes. In ``func`` all three clocks run at their
periods. In ``shift`` each domain is clocked from its own pad at 25 MHz
with ``test_mode = 1`` and ``scan_en = 1``, and eight scan chains shift
through the shared pads (``if_data`` in, ``out_data`` out). In ``mbist``
``mbist_en = 1`` and ``core_clk`` runs at 100 MHz.

Chain k enters on ``if_data[k]`` and leaves on ``out_data[k]``. Chains 0
to 2 run through the three decoders, chains 3 to 5 through the chip's
other ``core_clk`` flops in three slices of equal count from west to
east, chain 6 through the ``if_clk`` flops and chain 7 through the
``ring_clk`` flops. The chip's chains end on taps in the RTL, which the
flow replaces by each chain's last flop, and no chain ends on the first
stage of a synchroniser. Spare flops are on no chain.

``mbist_en`` is synchronised into ``core_clk``. While it is high the
core's functional logic is held in reset, input is dropped as in a core
reset, and one March C− test runs on every macro: the six banks in
parallel from one engine, and each traceback memory from the engine in its
decoder. The SRAM enables stay low for a cycle on each side of a change
of a macro's ``BIST_EN``, as the macro datasheets require.

10. Floorplan
=============

10.1 Die and core
-----------------

The macros take 2.04 mm² (six banks of 263,946 µm² and three traceback
memories of 150,650 µm²). Utilisation is counted flat: standard cells of
every level (without fill and decap) and the nine macros, over the core
area less the keep-out. The plan's 0.94 mm² of standard cells gave a core
of 2,400 x 2,400 µm at 54%. Synthesis gave more: each decoder holds about
0.30 mm² of cells (10,800 cells, 69% of its 760 x 790 µm outline after
placement and 75% after routing), and the chip level's own cells, scan
flops at 64 µm² and spares included, come to about 0.8 mm². On the 2,400
µm core the placed chip filled 66.9% (run R07). With about 3.8 mm² to
hold after the clock tree and repair, 54% needs 7.0 mm² of core less the
keep-out, which gave a core of 2,720 µm. After routing that core held
54.4% (run R13), since hold buffers, antenna diodes and repair add about
1.7 points to the placed figure, and 2,750 µm held 53.4% after routing
(run R16).

The inverse address blocks of section 4.4 doubled the chip level's own
logic, to 83,314 cells (1.25 mm² in synthesis against 0.65 mm² before, run
R17). With R16's ratio of final to synthesised area the chip must hold
about 4.7 mm², which at 52% flat needs about 8.9 mm² of core less the
keep-out. The core is therefore 3,050 x 3,050 µm, 8.93 mm² less the
keep-out, and the keep-out, a fifth of the core's width on a side, is
610 x 610 µm. The hub band, which holds the blocks beside the readers,
grew by the same 300 µm.

The kit's pad stack sets the die. The I/O row starts 140 µm inside the die
edge (seal-ring offset 70 µm and bond pad 70 µm), the I/O cells are 180 µm
deep, and the core ring and margin take 50 µm. The core therefore starts
370 µm inside the die, and the die is 3,050 + 2 x 370 = 3,790 µm on a
side (14.36 mm²). Each side's 16 pads of 80 µm take 1,280 µm of the
3,150 µm row between the corner cells.

10.2 Placement
--------------

The objects are placed as listed below, in core coordinates with the
origin at the south-west corner.

.. table:: Floorplan

   ==================  =============================  ===========================================
   Object              Place                          Note
   ==================  =============================  ===========================================
   Keep-out            x 2,440 to 3,050, y 2,440 to   no cells, no routing, fill only
                       3,050
   ``u_viterbi_0..2``  south row, 760 x 790 µm each   traceback memory on the south edge, pins up
   Hub band            y 790 to 1,599                 readers, inverse blocks, demappers,
                                                      arbiter, sequencer, ring
   Banks 0, 1          y 1,599 to 1,935               R0, pins down to the hub
   Banks 2, 3          y 1,996 to 2,332               MX, pins up into the north channel
   Banks 4, 5          y 2,710 to 3,050               R0, pins down into the north channel
   North channel       y 2,332 to 2,710               bank registers of banks 2 to 5
   West channel        x 0 to 100, y 1,599 to 3,050   a way from the north channel to the hub
   Column channel      x 884 to 1,184, y 1,599 to     a way from the north channel to the hub
                       2,710
   East corridor       x 1,969 to 3,050, y 790 to     packer, output FIFO, bank buses, clocks
                       2,440
   ==================  =============================  ===========================================

The banks block Metal1 to Metal4, so wires leave the north channel only
through the channels beside and between the bank columns. The columns
therefore stand 100 µm from the core's west edge and 300 µm apart, and
the hub band is 809 µm tall. With the 60 µm channel and the 360 µm band
of the first floorplan, global routing overflowed at the east end of the
banks (run R09). The 60 µm channel between the two lower bank rows faces
no pin and is kept free of cells (run R11).

The input and output pads face the hub band. The clock pads sit on the
north side between the bank columns and the keep-out. Signals route on
Metal1 to Metal5. The grid uses TopMetal1 vertical and TopMetal2
horizontal straps, the kit's preferred directions, over a core ring and
Metal1 rails. Horizontal Metal5 straps cross every SRAM's vertical Metal4
supply pins and join the TopMetal1 straps. Each core supply pad reaches
the ring through TopMetal2 fingers at most 28 µm wide with 5 µm gaps,
since wider TopMetal2 needs slits (Slt.c.TM2), and the fingers' TopVia2
arrays stay clear of the grid's own arrays where a core strap of the same
net meets the ring (run R16).

The keep-out is delivered as the black-box macro ``cdec_monitor_fuse``
for the process monitor and fuse bank that are added at assembly. Its LEF
and an outline-only GDS cell are generated from the floorplan. The macro
is the size of the keep-out and blocks Metal1 to TopMetal2 over its whole
area, apart from a 0.42 µm clearance around each pin. Its two signal pins,
``monitor_pad`` and ``fuse_pad``, are 2 x 2 µm on Metal4 at its north
edge, each under its reserved north pad. The chip GDS carries fill over
the keep-out, which the added block replaces within its outline. The view
has no supply pins, because the grid stops at the keep-out and the
requirements do not say how the block is powered (section 12).

Rows free of logic are filled with decap before detailed routing, and the
narrower gaps with plain fill. An antenna diode is placed at every
partition input and at every chip gate that a partition drives, because
the partition's abstract has no antenna data.

10.3 IR-drop share
------------------

The static drop limit is 2% of each rail at 1.25 times the sustained
workload's power. It is shared as 1.5% for the chip grid and 0.5% inside
a decoder. Static drop is linear in current, so the limits checked at the
workload's own power are 1.2% and 0.4%.

11. Decoder partition
=====================

``cdec_viterbi`` is hardened once and placed three times
(``u_viterbi_0`` to ``u_viterbi_2``). It holds the depuncturer, the branch
metric unit, an array of ``ACS_UNITS`` ACS units, the traceback with its
two-port memory, the two reversal buffers, its own BIST engine and its
clock gate. Its inputs are registered at its edge and its outputs come
from flops, so that the chip times its ports against one register stage.
The ports are listed below.

.. table:: Ports of cdec_viterbi

   ======================  ====  =========================================================
   Port                    Dir.  Function
   ======================  ====  =========================================================
   ``core_clk``            in    core clock, ungated
   ``rst_n``               in    core-domain reset, active low, released synchronously
   ``scan_en``             in    scan shift enable, also the clock gate's test enable
   ``scan_in``             in    scan chain input
   ``scan_out``            out   scan chain output (tied low until scan insertion)
   ``mbist_en``            in    BIST run, already synchronised to ``core_clk``
   ``mbist_done``          out   BIST complete
   ``mbist_fail``          out   BIST found a fault
   ``cfg_start``           in    one-cycle pulse: start a decode with the ``cfg_`` values
   ``cfg_steps_a[12:0]``   in    part A steps
   ``cfg_steps_b[12:0]``   in    part B steps, without the tail
   ``cfg_period_a[2:0]``   in    part A period − 1
   ``cfg_period_b[2:0]``   in    part B period − 1
   ``cfg_mask_a[31:0]``    in    part A keep mask
   ``cfg_mask_b[31:0]``    in    part B keep mask
   ``cfg_tail[23:0]``      in    tail keep mask
   ``soft_data[7:0]``      in    two soft bits, the earlier in bits 3:0
   ``soft_count[1:0]``     in    soft bits offered this cycle, 0 to 2
   ``soft_ready``          out   the decoder takes the offered bits in this cycle
   ``dec_data[63:0]``      out   decoded word, the first bit in bit 63
   ``dec_bits[6:0]``       out   valid bits of the word, 1 to 64
   ``dec_last``            out   last word of the decode
   ``dec_valid``           out   a word is offered
   ``dec_ready``           in    the word is taken in this cycle
   ``dec_busy``            out   high from ``cfg_start`` until the last word is taken
   ``dec_cycles[15:0]``    out   busy cycles of the last decode (section 8)
   ======================  ====  =========================================================

A soft-bit transfer happens in a cycle with ``soft_count`` above 0 and
``soft_ready`` high; ``soft_ready`` high promises room for two bits.
``soft_ready`` is low in the cycle after ``cfg_start``, so that no bit of
an abandoned decode enters the new one. A word
transfer happens in a cycle with ``dec_valid`` and ``dec_ready`` high. The
``cfg_`` values must be stable from ``cfg_start`` until ``dec_busy``
falls. The decoder's words hold ``STEPS_A + STEPS_B`` information bits;
the packer splits parts A and B by ``STEPS_A``.

12. Open items
==============

The items below are known departures in this release:

- The keep-out's black-box view has supply pins at the ends of the grid's
  straps beside the keep-out, which no strap crosses. The straps must be
  bridged to the block at assembly.
- The chip level's own logic is 83,314 cells, above the plan's corrected
  70,000 and within the size check's 105,000, because the inverse address
  blocks take about 50,700 (section 10.1), so the core grew from 2,400 to
  3,050 µm to hold 54%.
- QPSK SDC at code rate 1/4, which is not a DRM30 rate, takes 4,040
  millicycles a step on the one-lane block (section 8).
