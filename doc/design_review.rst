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
cases R2-1 to R2-5. Every finding below is covered by a test or a run, or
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
   DR-01   DRM places coded bit j at channel bit Π⁻¹(j); a     high   The chip gathers with the forward permutation, as     Model test
           forward gather reads Π(j) (64-QAM level 1, xin             the specification states (section 4.3); inverse       ``test_forward_gather_inverts_interleaver``;
           7,680: coded bit 1 is at 2,721, not 2,047).                tables do not fit beside six frame regions.           open item in the specification and README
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
   R2-1    The forward gather cannot decode an on-air DRM      high   Not fixed in this release; see DR-01.                 Open item in the specification and README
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
   ======  ==================================================  =====  ====================================================  ============================================
