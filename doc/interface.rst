..
   ==========================================================================
   interface.rst : Gemshorn-CDEC ports, protocols and register map
   ==========================================================================

==================================
Gemshorn-CDEC interface
==================================

1. Pins
=======

The chip has 64 pads: 34 signal pads, 2 reserved pads, 6 core VDD, 6 core
VSS and 16 I/O supply pads, 16 on each side. The signal pads are listed
below. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. table:: Signal pads

   ==================  =====  ======  ============  ===========================================
   Pin                 Side   Dir.    Clock         Function
   ==================  =====  ======  ============  ===========================================
   ``if_data[7:0]``    west   in      ``if_clk``    cell beats; scan inputs of chains 0 to 7
   ``if_valid``        west   in      ``if_clk``    beat valid
   ``if_marker[1:0]``  west   in      ``if_clk``    beat marker
   ``out_data[7:0]``   east   out     ``if_clk``    decoded byte; scan outputs of chains 0 to 7
   ``out_valid``       east   out     ``if_clk``    byte valid
   ``out_tag[1:0]``    east   out     ``if_clk``    stream tag of the byte
   ``core_clk``        north  in      --            core clock, 100 MHz
   ``if_clk``          north  in      --            interface clock, 50 MHz
   ``rst_n``           south  in      async         chip reset, active low
   ``ring_clk``        south  in      --            ring clock, 25 MHz
   ``ring_sel``        south  in      ``ring_clk``  ring frame select
   ``ring_in``         south  in      ``ring_clk``  ring serial input
   ``ring_out``        south  out     ``ring_clk``  ring serial output
   ``test_mode``       south  in      static        scan test mode
   ``scan_en``         south  in      static        scan shift enable
   ``mbist_en``        south  in      async         memory BIST run
   ``mbist_done``      south  out     ``core_clk``  memory BIST complete
   ``mbist_fail``      south  out     ``core_clk``  memory BIST found a fault
   ==================  =====  ======  ============  ===========================================

The reserved pads ``monitor_pad`` and ``fuse_pad`` sit on the north side
next to the keep-out and have no connection to the core. Each side has
three core supply pads with at least one VDD and one VSS.

2. Input port
=============

2.1 Beats
---------

The input port is system-synchronous to ``if_clk``: ``if_data``,
``if_valid`` and ``if_marker`` are valid from 9 ns after a rising edge of
``if_clk`` to 2 ns after the next. A beat is taken on each rising edge
with ``if_valid`` high. A cell is two beats, which need not be in
consecutive cycles. The port never stalls.

.. table:: Beat format

   ======  ============================  ================================
   Beat    ``if_data[7:0]``              ``if_marker[1:0]``
   ======  ============================  ================================
   First   cell bits 15:8 (I, Q[5:4])    01 MSC cell, 10 SDC cell, 11 frame start
   Second  cell bits 7:0 (Q[3:0], W)     00
   ======  ============================  ================================

The frame-start marker always marks the first MSC cell of a transmission
frame, and is itself an MSC cell. The SDC block comes before it with the
SDC marker.

2.2 Framing rules
-----------------

Cells are dropped whole and counted in ``CELLS_DROPPED``, never as single
beats, in the cases below:

- A beat with marker 00 where a first beat is expected is dropped, and
  counts as one dropped cell.
- A first beat followed by another first beat drops the pending cell; the
  new beat starts a cell.
- After any restart (interface specification section 6, specification
  section 6.1), every cell is dropped until the next frame-start marker.
- MSC cells beyond ``N_MUX`` in a transmission frame, SDC cells beyond
  ``N_SDC`` in a block, and cells whose region is being decoded or waits
  to be decoded.
- Every cell that arrives while the input FIFO's either side is in reset
  or while ``mbist_en`` is high. These are not counted, because the
  counters are in reset too.

3. Output port
==============

Each byte leaves on ``out_data`` with ``out_valid`` high for one
``if_clk`` cycle. Bytes may leave in consecutive cycles, and the receiver
never holds them. The outputs change 12 ns at most after the rising edge
of ``if_clk`` at the pins, into 10 pF.

.. table:: Stream tags

   =================  ===================================
   ``out_tag[1:0]``   Stream
   =================  ===================================
   01                 SDC
   10                 MSC, higher-protected part (A)
   11                 MSC, lower-protected part (B)
   00                 not used; ``out_valid`` is low
   =================  ===================================

The bytes of a multiplex frame leave as all part A bytes, then all part B
bytes. The byte contents are given in the specification, section 6.5.

4. Register ring
================

4.1 Frames
----------

The ring is a 32-bit shift register between ``ring_in`` and
``ring_out``, clocked by the rising edge of ``ring_clk``. Several chips can
be chained. While ``ring_sel`` is high, each rising edge shifts
``ring_in`` into bit 0 and ``ring_out`` shows bit 31. On the first rising
edge with ``ring_sel`` low after a frame, the chip executes the command
in the register:

.. table:: Ring command

   ========  ===========================================
   Bits      Field
   ========  ===========================================
   31        1 write, 0 read
   30:24     reserved, 0
   23:16     register address
   15:0      write data
   ========  ===========================================

A write stores the data in the register. A read loads the register's
value into bits 15:0, so that the next frame shifts it out while it
shifts in the next command. Bits 31:16 then hold the command as it was
received. A frame of other than 32 bits executes the last 32 bits shifted
in. ``ring_in`` and ``ring_sel`` are valid from 18 ns after a rising edge
of ``ring_clk`` to the next edge, and ``ring_out`` must be valid 20 ns
before the next edge.

4.2 Configuration transfer
--------------------------

The configuration registers live on ``ring_clk``. The core works from its
own copy, which is loaded only through ``APPLY``. Writing 1 to
``CONTROL.APPLY`` sets ``STATUS.APPLY_PENDING``. The same write also stores
``CORE_RESET`` and ``IF_RESET``, so the host writes 0x0010 to apply with
both soft resets released. The core takes the copy at the next frame-start
marker that arrives while no decode is running or waiting to start, or at
once if no frame has started since the last restart. It then restarts, and
``APPLY_PENDING`` clears. A take at a marker that ends an incomplete
transmission frame discards that frame and the SDC block in progress without
counting them. An apply written with ``CORE_RESET`` set stays pending and is
taken when the core leaves reset. Writes to configuration registers while
``APPLY_PENDING`` is set are ignored. The host should apply only after a
change, because each apply skips the frames in the interleaver.

4.3 Status transfer
-------------------

Read-only registers that count in the core are copied to ``ring_clk`` by
a handshake. A read returns a value that the counter held at most 16
``ring_clk`` cycles before the end of the read frame. While the core is
in reset, they read 0.

5. Register map
===============

Registers are 16 bits wide. Unmapped addresses read 0 and ignore writes.
Writes to read-only registers are ignored. Every register is reset by
``rst_n`` alone, except the counters (0x03 to 0x0A), which the core reset
clears too.

.. table:: Control and status registers

   =======  ==================  ======  =======  =================================================
   Address  Name                Access  Reset    Fields
   =======  ==================  ======  =======  =================================================
   0x00     ``ID``              R       0xCDEC   chip identifier
   0x01     ``CONTROL``         RW      0x0000   [0] ``CORE_RESET``, [1] ``IF_RESET``, [4] ``APPLY`` (reads 0)
   0x02     ``STATUS``          R       --       [0] ``APPLY_PENDING``, [1] core in reset, [2] interface in reset, [3] decode running
   0x03     ``FRAMES_DECODED``  R       0        MSC frames decoded, wraps
   0x04     ``FRAMES_SKIPPED``  R       0        MSC frames skipped, wraps
   0x05     ``CELLS_DROPPED``   R       0        cells dropped, wraps
   0x06     ``SDC_DECODED``     R       0        SDC blocks decoded, wraps
   0x07     ``SDC_SKIPPED``     R       0        SDC blocks discarded, wraps
   0x08     ``CYCLES_L0``       R       0        busy cycles of decoder 0 in its last decode
   0x09     ``CYCLES_L1``       R       0        busy cycles of decoder 1 in its last decode
   0x0A     ``CYCLES_L2``       R       0        busy cycles of decoder 2 in its last decode
   =======  ==================  ======  =======  =================================================

``CORE_RESET`` and ``IF_RESET`` hold their domain in reset while set.
``STATUS`` bits 1 and 2 read 1 while the domain is in reset for any
reason. ``CYCLES_L*`` hold the busy cycles (specification, section 8) of
each decoder's last MSC or SDC decode.

.. table:: Configuration registers

   =======  ===================  ======  =======  =================================================
   Address  Name                 Access  Reset    Fields
   =======  ===================  ======  =======  =================================================
   0x10     ``MODE``             RW      0x0000   [0] ``MSC_QAM64`` (1 64-QAM SM, 0 16-QAM), [1] ``SDC_QAM16`` (1 16-QAM, 0 QPSK), [2] ``LONG_INTERLEAVE``
   0x11     ``MSC_CELLS``        RW      0x0000   [11:0] ``N_MUX``, at most 3,840
   0x12     ``MSC_CELLS_A``      RW      0x0000   [11:0] ``N1``, cells of part A
   0x13     ``SDC_CELLS``        RW      0x0000   [9:0] ``N_SDC``, at most 704
   =======  ===================  ======  =======  =================================================

A write whose 16-bit value is above 3,840 to ``MSC_CELLS`` stores 3,840, and
above 704 to ``SDC_CELLS`` stores 704. With ``N_MUX`` of 0 no frame is
decoded and no byte leaves, and the counts are free. ``MSC_CELLS_A`` stores
bits 11:0 of the written value, and the core takes an ``N1`` above ``N_MUX``
as ``N_MUX``.

Each decoder level has a block of nine registers. The MSC levels 0, 1 and
2 start at 0x20, 0x30 and 0x40, and the SDC levels 0 and 1 at 0x50 and
0x60. All reset to 0.

.. table:: Level registers, at the level's base address

   ======  ==============  ===========================================================
   Offset  Name            Fields
   ======  ==============  ===========================================================
   +0      ``STEPS_A``     [12:0] trellis steps of part A
   +1      ``STEPS_B``     [12:0] trellis steps of part B, without the tail
   +2      ``PERIOD``      [2:0] part A period − 1, [6:4] part B period − 1
   +3      ``MASK_A_LO``   part A keep mask, bits 15:0 (period steps 0 to 3)
   +4      ``MASK_A_HI``   part A keep mask, bits 31:16 (period steps 4 to 7)
   +5      ``MASK_B_LO``   part B keep mask, bits 15:0
   +6      ``MASK_B_HI``   part B keep mask, bits 31:16
   +7      ``TAIL_LO``     tail mask, bits 15:0 (tail steps 0 to 3)
   +8      ``TAIL_HI``     [7:0] tail mask, bits 23:16 (tail steps 4 and 5)
   ======  ==============  ===========================================================

Keep-mask bit ``4 j + k`` keeps coded bit ``k`` at period step ``j``
(specification, section 5.2). ``STEPS_A + STEPS_B`` must not exceed 6,144
for MSC level 1 and SDC level 1, and 6,912 for MSC level 2. Beyond that
the decoded bytes are undefined, but the chip keeps running. Level 0 (MSC
and SDC) has no limit below the registers' 8,191 steps a part.

6. Resets
=========

The outcome of each reset, alone, is listed below.

.. table:: Reset outcomes

   ======================  ===============================================================
   Reset                   Outcome
   ======================  ===============================================================
   ``rst_n`` low           Every domain in reset; registers to their reset values;
                           ``out_valid``, ``ring_out``, ``mbist_done`` and ``mbist_fail``
                           low. After release the core restarts.
   ``CORE_RESET`` set      Core domain in reset: decodes abandoned, counters cleared,
                           both FIFOs cleared, input dropped, ``out_valid`` low. The ring
                           and the configuration stay. After release the core restarts.
   ``IF_RESET`` set        Interface domain in reset: both FIFOs cleared, input dropped,
                           ``out_valid`` low. The core keeps decoding, and bytes that it
                           produces while the output FIFO is in reset are lost. A decode
                           that is running or due when ``IF_RESET`` is set still runs.
                           Whether the transmission frame cut by the reset is counted in
                           ``FRAMES_SKIPPED`` is free. After release the core restarts.
   ``mbist_en`` high       Core functional logic in reset as for ``CORE_RESET``; BIST
                           runs. After it falls the core restarts.
   ======================  ===============================================================

A restart means the input accepts cells only from the next frame-start
marker, the transmission frame count starts again and every multiplex
frame not wholly received since is skipped (specification, section 6.1).
The ring works during every reset but ``rst_n``: a read of a core counter
returns 0 while the core is in reset. Beats are taken from the sixth
``if_clk`` edge after the release of ``rst_n``, after the ``ring_clk`` edge
that executes a write clearing ``CORE_RESET`` or ``IF_RESET``, and after the
fall of ``mbist_en``. Earlier beats can be dropped, uncounted. An apply drops no
beat. The first beat taken follows the normal rules, so a frame-start beat
there starts transmission frame 0.

7. Shared resources
===================

Where requests can meet on one resource, the outcome is as follows:

.. table:: Contention outcomes

   =====================================  ==============================================================
   Requests that meet                     Outcome
   =====================================  ==============================================================
   Bank: writer and any reader            Writer granted; the reader retries. Order among readers free.
   Bank: decoder word write and packer    Write first; the packer's read waits a bounded time.
   Bank: two reader ports                 Round-robin; each read returns its own word.
   Writer and a decode on one region      Cannot happen in order; a cell for a region being decoded or
                                          waiting is dropped and counted, and its frame skipped.
   MSC frames due during a decode         Each waits, and they are decoded in the order they fell due.
   SDC block during an MSC decode         SDC decode waits for the MSC decode to end.
   MSC frame due during an SDC decode     MSC decode waits for the SDC decode to end.
   New decode, output regions full        Decode waits until the previous frame's regions drain.
   Configuration write during decode      Affects the ring copy only; the core takes it at ``APPLY``.
   Configuration write while pending      Ignored.
   Ring access during a core or           Works; core counters read 0.
   interface reset
   =====================================  ==============================================================

8. Memory BIST
==============

While ``mbist_en`` is high the chip runs one March C− test on all nine
macros: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), on all-zero and
all-one words with every bit enabled. ``mbist_done`` rises when every
engine has finished and stays high while ``mbist_en`` is high.
``mbist_fail`` is valid while ``mbist_done`` is high and is 1 if any
read differed. Both are low while ``mbist_en`` is low. The test takes
about 12,000 ``core_clk`` cycles.
