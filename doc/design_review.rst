..
   ==========================================================================
   design_review.rst : review findings on the plan and where each is covered
   ==========================================================================

==============================
Gemshorn-CDEC design review
==============================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second review of the plan added the
cases R2-1 to R2-5. The change to the standard's bit deinterleaving was
reviewed again in the same way against the requirements and the amended
plan, which added DR-14 to DR-19, and its RTL and specification were
reviewed once more (section 3). Every finding below is covered by a test or a run, or
is listed as open with its reason. Severity is high where the chip would
decode wrong data or fail to build, medium where a mode or corner case
fails, and low where a budget is short.

2. Findings
===========

The findings, their fixes and their coverage are listed below. Bench runs
are the ``+test=`` runs of ``tb/gemshorn_cdec_tb.sv``.

.. table:: Review findings

   ======  ==================================================  =====  ====================================================  ============================================
   ID      Failing case                                        Sev.   Fix, or reason for none                               Covered by                                  
   ======  ==================================================  =====  ====================================================  ============================================
   DR-01   DRM places coded bit j at channel bit Π⁻¹(j); a     high   First answered with a forward gather, which cannot    As DR-14
           forward gather reads Π(j) (64-QAM level 1, xin             decode a standard signal (R2-1); replaced by the
           7,680: coded bit 1 is at 2,721, not 2,047).                inverse gather of DR-14.
   DR-02   One read per soft bit cannot feed low rates         high   Two request ports and two permutation lanes in        Bench run ``lowrate`` asserts at most 2,222
           (16-QAM at 1/3 needs 1.5 reads a cycle, QPSK SDC           reader 0, two soft bits a cycle, word reuse where     millicycles a step
           at 1/4 needs 2.0).                                         bits share a word.
   DR-03   A 2,900 µm die puts the 2,400 µm core over the      high   Die derived from the pad stack: core offset 370 µm.   Chip floorplan run; CI floorplan check
           pads (I/O row 140 µm in, pads 180 µm deep).
   DR-04   A soft reset of one domain desynchronises a Gray-   high   Each FIFO reset as a unit from both domains, read     Bench runs ``reset_core`` and ``reset_if``;
           pointer FIFO and emits stale bytes.                        side first; ports accept nothing while either side    unit bench of the FIFO pair
                                                                      is in reset.
   DR-05   Reset released on a second beat shifts every later  high   First-beat marker never 00, second beat 00; accept    Bench runs ``reset_chip`` and ``framing``
           cell by eight bits.                                        only from the next frame start; cells dropped whole.
   DR-06   In ``mbist`` the idle decoders' clock gates are     med.   Gate held open while ``mbist_en`` is high.            Bench run ``mbist``; partition gate-level
           closed, so their BIST never runs.                                                                                runs (R10); chip gate-level runs not yet
                                                                                                                            reached in a sign-off run
   DR-07   BIST entered mid-traffic breaks the SRAM enable     med.   ``mbist_en`` synchronised; core held in reset;        Bench run ``mbist``
           rule; March patterns are decoded as frames after.          enables low around BIST_EN changes; restart after.
   DR-08   After a restart the first four long-interleaver     med.   Frames not wholly received since the restart are      Bench run ``apply``
           frames are partly stale but would be decoded.              skipped and counted.
   DR-09   Traceback memory has no slack; a late job or a      med.   One stall enable for intake, ACS, origins and         Assertions in ``cdec_traceback``, active in
           stall of traceback alone corrupts a word.                  traceback; the schedule of section 5.5.               every bench run
   DR-10   One reversal buffer is overwritten when decoders 1  med.   Two reversal buffers a decoder; output-region writes  Bench run ``workload``, bit-exact, with the
           and 2 queue behind packer reads.                           ahead of packer reads.                                latency figure
   DR-11   54% utilisation holds at neither level if measured  med.   Utilisation counted flat over the core less the       Project utilisation script on the placed and
           per level.                                                 keep-out; core grown to 2,750 µm after the routed     final databases (chip final R13: 54.4%,
                                                                      chip reached 54.4% on 2,720 µm.                       failed; R16 final: 53.4%, passed)
   DR-12   A 350 µm spare grid leaves bank registers 270 µm    med.   Clusters placed from the flop map; every flop's       Spare checks of ``check_floorplan.py``
           from a cluster.                                            distance checked.                                     (partition final R10; chip final R16:
                                                                                                                            2.11%, 170.9 µm, passed)
   DR-13   SRAM input hold (1.03 ns) is missed by 0.78 ns at   low    Hold repair at the macro inputs, budgeted in each     Partition sign-off hold (R10); chip sign-off
           the slow corner without delay cells.                       wrapper's area.                                       hold on R13 met everywhere; R15 final
                                                                                                                            misses by 0.082 ns on three scan inputs;
                                                                                                                            R16 final met, +0.073 ns
   R2-1    The forward gather cannot decode an on-air DRM      high   Fixed by the inverse gather of DR-14.                 As DR-14
           signal; model and bench share the convention.
   R2-2    New puncturing or lengths applied at frame 100      high   A new configuration is taken only at a frame start    Bench run ``apply`` (8 frames skipped, no
           decode frames 96 to 99, encoded with the old.              with no decode running, and every apply restarts, so  wrong byte)
                                                                      frames that straddle it are skipped.
   R2-3    60 steps of convergence from state 0 are short at   med.   128 steps of convergence, traced forward by origins   Decoder unit bench (noiseless 8/9 frame);
           4/5 and 8/9; noiseless 8/9 frames lost bits in the         in the ACS array (section 5.5).                       bench run ``workload`` at 8/9 against the
           model.                                                                                                           model
   R2-4    An SDC cell that also starts a frame has no         med.   Frame start marks the first MSC cell; the SDC block   Bench runs ``uep`` and ``framing``
           marker; the MSC would shift by one cell.                   precedes it; an SDC block before the first frame
                                                                      start after a restart is dropped.
   R2-5    A soft reset clears the other domain's FIFO side    med.   Soft resets synchronised into every domain they       Bench runs ``reset_core`` and ``reset_if``;
           asynchronously beside running logic.                       affect, asserted and released on its clock.           chip crossings check after the tree (R12)
   DR-14   The standard puts coded bit j at channel bit        high   Inverse address blocks compute Π⁻¹(j) by orbit index  Model tests of the transmitter, of the
           Π⁻¹(j); a forward gather reads Π(j) (64-QAM level          and skip count (specification, sections 4.3 and       forward gather (fails) and of the inverse
           1, xin 7,680: coded bit 1 at 2,721, fetched from           4.4); no table of Π⁻¹ and no new macro.               gather; unit bench of the inverse blocks;
           2,047), so no standard frame decodes.                                                                            every bench run on standard-interleaved
                                                                                                                            frames
   DR-15   One t0 for every level and 16-QAM level 0 left      high   I0 (t0 13) and I1 (t0 21) by stream and level as in   Model test of the interleaver table and
           uninterleaved (64-QAM level 2, xin 7,680: coded            section 4.3; reader 0 interleaves 16-QAM level 0.     the inverse-gather test at every modulation
           bit 1 lies at 3,494 with t0 21).                                                                                 and level; bench runs uep, lowrate, apply
                                                                                                                            (16-QAM and SDC)
   DR-16   Tables built only at an apply are lost to a core    high   Tables built at every restart of the core domain      Bench runs reset_core (core reset 129 cycles
           reset or BIST, so later frames wait forever or             from the core's copy of the configuration; decodes    into a build) and mbist (BIST 47 cycles into
           read beyond the part.                                      held until complete.                                  a build), each then a bit-exact frame;
                                                                                                                            sequencer unit bench
   DR-17   The inverse address logic is about twice the first  high   Lanes grouped by interleaver with one table set       Synthesis count in the README; sign-off size
           estimate and grows the chip.                               each; 7-bit table offsets; planned chip cells         check; floorplan and IR scripts on the
                                                                      corrected to 70,000.                                  rebuilt chip
   DR-18   QPSK SDC at 1/4 needs 2.0 soft bits a cycle,        low    Step rate required at DRM30 rates; QPSK at 1/4        Bench run lowrate (16-QAM at 1/3 and 2/3,
           beyond one inverse lane; 1/4 is not a DRM30 SDC            decoded bit-exact and its figure printed, outside     QPSK at 1/2 asserted; QPSK at 1/4 reported)
           rate.                                                      the requirement (section 8).
   DR-19   Unit-bench lengths 5, s/2 + 1 and s − 1 cannot      low    Lengths 2 and 4 bypass the lanes; bench lengths as    Inverse-block unit bench at xin
           occur; even lengths that occur (2, 4, 6, s/2 + 2)          listed.                                               2, 4, 6, 8, s/2 + 2, s − 2 and s, both t0,
           were untested.                                                                                                   every bench case with N1 = 0 and N1 = N_MUX
   ======  ==================================================  =====  ====================================================  ============================================

3. Review of the inverse bit addresses
======================================

The amended specification (sections 4.3, 4.4, 6.1, 7 and 8) was reviewed
against the requirements alone, by working the arithmetic of section 4.4
for every length from 5 to 8,192 with both values of t0, the table layout
for every pair of part lengths, the build time, the rates and the latency
budget. The arithmetic, the table layout, the rates and the latency held.
The findings are listed below.

.. table:: Findings on the inverse bit addresses

   ======  ==================================================  =====  ====================================================  ============================================
   ID      Failing case                                        Sev.   Fix, or reason for none                               Covered by
   ======  ==================================================  =====  ====================================================  ============================================
   RV-1    The floorplan's area budget leaves out the two      low    Core grown to 3,050 µm and die to 3,790 µm for 54%    Own floorplan check on the placed and final
           inverse blocks (0.63 mm² before wires), so the             flat; cell counts and open items updated.             chip
           2,750 µm core would hold about 61%.
   RV-2    The table was stated as 222 entries while its       low    Statement corrected: 224 indices, of which 222 hold   Inverse-block unit bench, SDC lengths up to
           index map runs to 223; SDC checkpoint 31 would             flops; indices 0 and 192 only stand for checkpoint    1,408 (checkpoints up to 31)
           have no slot.                                              0.
   RV-3    An apply during a decode would rebuild the tables   med.   None needed in the design: a configuration is taken   Sequencer unit bench; bench run ``apply``
           under a running reader.                                    only while no decode runs or waits; now stated in
                                                                      section 6.4.
   RV-4    An SDC block or a short-interleaver frame can fall  low    Such a decode waits for the build and is never        Sequencer unit bench (SDC block complete
           due during a build, against the statement that             skipped for it; section 6.1 corrected.                right after a take, frame due during a
           builds end inside the skipped frames.                                                                            2,500-cycle build)
   RV-5    The lanes cap ``ACS_UNITS`` at 32, while the        low    Limit stated in section 8; the design is built with   --
           requirements accept 16 to 64.                              32 units.
   ======  ==================================================  =====  ====================================================  ============================================
