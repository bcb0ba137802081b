..
   ==========================================================================
   r17_partition.rst : partition rebuilt with the corners at sign-off's wires
   ==========================================================================

==========================================================
R17 Decoder partition at sign-off's wire capacitance
==========================================================

1. Run
======

R17 rebuilds the decoder partition from synthesis to its timing views
(``make cdec_viterbi-views``, six threads, commit 4860691), with the
flow's slow and fast corners timing the wire capacitance that sign-off's
extraction gives, and signs it off (``signoff run signoff/cdec_viterbi.toml
--record``, 609 s). The partition's RTL is unchanged since R10. Its bench is
now a bench of its own (tests/unit/cdec_viterbi_tb.sv), which watches the
decoder's ports, in place of the chip's bench. A first run of the same
flow change in a copy of the checkout gave the same figures.

2. Cause
========

Sign-off extracts the final layout once with the kit's nominal rules and
writes one file a corner with the capacitance unit scaled. Resistance
and everything else in the files are the same. The flow's own extraction
of R15's partition equals sign-off's typical file line for line but for
the date:

.. code-block:: text

   sign-off slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
   sign-off typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
   sign-off fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM
   flow     6_final.spef           *C_UNIT 1 PF      *R_UNIT 1 OHM

The flow timed every corner at nominal capacitance: the placement and
global-routing estimates (the platform's setRC.tcl, one set for all
corners), the route stage's repair on its extraction, and the final
report and the timing views on 6_final.spef. OpenSTA scales a file's
capacitances by its unit. Read with the unit changed, the wire
capacitance of one net of R15's final partition (net542) goes from
0.00972 pF to 0.01089 pF at 1.12 and to 0.00855 pF at 0.88, and the
flow's fast-corner hold on R15 then reads +0.033 ns, sign-off's figure,
in place of +0.037 ns.

3. Change
=========

The flow's corners now carry sign-off's factors (WIRE_CAP_SCALE in
flow/common/settings.mk: slow 1.12, fast 0.88):

- flow/common/corner_parasitics.tcl, which ORFS sources as every stage
  loads its database (LAYER_PARASITICS_FILE), gives each corner the
  platform's layer and wire resistance and its scaled capacitance
  (``set_layer_rc -corner``, ``set_wire_rc -corner``). It also holds
  ``read_corner_spef``, which writes one copy of an extracted SPEF a
  corner with that corner's ``*C_UNIT`` and reads it with
  ``read_spef -corner``. It stops on a corner without a factor, and on a
  SPEF whose unit is not 1 PF or missing.
- The route stage's repair (flow/common/route_eco.tcl) reads its
  extraction through ``read_corner_spef``.
- The final stage's new hook (flow/common/post_final_report.tcl) reads
  6_final.spef again per corner and reports once more. It leaves
  6_final_slow.spef and 6_final_fast.spef beside it.
- flow/common/write_views.tcl still writes each timing view in a session
  of its own with only that corner's Liberty loaded, and now reads that
  corner's scaled SPEF.

The estimates scale as set. On R15's partition after global routing
(net542, pF):

.. code-block:: text

   placement estimate        nominal 0.00958   slow 0.01073   fast 0.00843
   global-routing estimate   nominal 0.01330   slow 0.01490   fast 0.01171

The rebuilt partition's 6_final_slow.spef and 6_final_fast.spef equal sign-off's two files
of the same database but for the date line.

4. Partition results
====================

With the scaled corners the repair after the tree added 276 hold buffers
(R15: 199), and the repair after global routing found a setup miss at the
traceback memory's write enable that it had not seen before:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* |  ...  |   -0.181 |  ... | u_sram.write_enable$_DFF_PN0_/D
       final |  ...  |    0.076 |  ... | u_clock_gate.u_gate/SCE
   [INFO RSZ-0032] Inserted 15 hold buffers.

The write enable path (from outwait_q) was R15's worst setup path at
sign-off. Sign-off's slack and electrical checks on R17's final database
(``signoff run signoff/cdec_viterbi.toml --only slack,electrical``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   figures: period_ns=10 setup_slack_ns=1.3327 hold_slack_ns=0.059953

The table compares R15 and R17 on the partition.

.. table:: Decoder partition, R15 against R17

   ================================  ==========================  ==========================
   Item                              R15                         R17
   ================================  ==========================  ==========================
   Hold buffers after the tree       199                         276
   Global-route repair               7 hold buffers              2 cells sized, 15 hold
                                                                 buffers
   Flow final, setup (slow)          +0.66 ns                    +0.42 ns
   Flow final, hold (fast)           +0.037 ns                   +0.056 ns
   Sign-off setup, slow              +0.626 ns, outwait_q to     +1.333 ns (recovery,
                                     u_sram.write_enable         rst_n); core_clk +1.368 ns
   Sign-off hold, fast               +0.033 ns, dec_bits[5] to   +0.060 ns, cfg_start to
                                     mbist_q                     start_q
   Sign-off electrical               pass                        pass
   Timing repair buffers             1,926                       2,013
   Design area, final report         447,127 µm²                 449,749 µm²
   Wire length                       639,709 µm                  644,446 µm
   Detailed-route violations         0                           0
   ================================  ==========================  ==========================

The flow's final setup figure of R17 is the scan_en path to the clock
gate's SCE pin, which the flow's constraints leave free and every
sign-off mode cuts by case analysis; R15's flow figure read nominal
wires. The flow's final hold path is sign-off's, 4 ps apart.

5. Timing views
===============

The fast view of R15's final database, written again with the fast
corner's SPEF, differs from R15's view only by the capacitance (the same
script with the nominal SPEF gives R15's file byte for byte):

.. code-block:: text

   hold_rising          271 values  change mean  -6.9 ps, from  -9.3 to +21.8 ps
   rising_edge          188 values  change mean -13.9 ps, from -33.3 to  -6.0 ps
   min_clock_tree_path    2 values  change mean -10.2 ps

The nominal view gave the partition's outputs up to 33 ps more clock to
output at the fast corner than sign-off's parasitics give, which the
chip's hold at those ports would have counted in its favour.

6. Sign-off
===========

Every check passed (``SIGNOFF PASS cdec_viterbi: 28 passed``). The figures
that moved are listed below.

.. table:: Partition sign-off, R15 against R17

   ==========================  ================  ================
   Figure                      R15               R17
   ==========================  ================  ================
   Setup, worst mode/corner    +0.626 ns         +1.333 ns
   Hold, worst mode/corner     +0.033 ns         +0.060 ns
   Mutants caught              26 of 30          29 of 30
   Control mutants caught      14 of 20          19 of 20
   Coverage, lines/branches    --                98.2% / 97.2%
   Workload power (typ)        8.96 mW           24.89 mW
   Static IR drop, VDD         0.022%            0.035%
   Cell area                   296,477 µm²       299,098 µm²
   Utilisation                 75.6%             76.0%
   ==========================  ================  ================

The power rose because the partition's own workload run keeps the decoder
busy in about 97% of its cycles, where the chip's workload run left it
idle between frames. The IR drop stays far inside the 0.4% of the locked
limit. The own floorplan checks pass 21 of 21 on the final database
(utilisation 76.0%, spares 336 of 16,165 instances = 2.08%, farthest flop
148.1 µm from a cluster) and the own scan shift simulation passes the
chain of 2,489 flops.

7. Not run
==========

- Flat timing (scripts/flat_timing.tcl) and the IR script still read
  6_final.spef unscaled at both corners.

8. Rebuilt on a new machine
===========================

The build folder was lost with the machine, so the partition was built
again from the committed files at 04572c3 (``make cdec_viterbi-views``,
six threads, 77 minutes to its three views) and signed off again
(``signoff run -j 4 signoff/cdec_viterbi.toml``, 960 s beside the chip's
placement): SIGNOFF PASS, 29 checks, with the same figures as R17 to the
last digit (setup +1.3327 ns, hold +0.0600 ns, 24.892 mW, cell area
299,100 µm², 13,623 synthesised cells, 644,450 µm of wire). The same
flow at the same thread count repeats exactly. The own floorplan checks
(``make cdec_viterbi-scripts``) pass 21 of 21 (76.0%, spares 336 of
16,165 = 2.08%, farthest flop 148.1 µm) and the scan shift simulation
passes the chain of 2,489 flops. The chip's R18 reads these views.

