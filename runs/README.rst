..
   ==========================================================================
   README.rst : table of implementation and analysis runs
   ==========================================================================

==========
Run table
==========

Every run that decided something has a record beside this table. Slacks
are in ns at the slow corner (1.08 V, 125 C) with 5% OCV and the 3%
setup uncertainty, from the flow's own reports unless the record says
otherwise; sign-off figures are marked as such. Areas are standard-cell
areas of the level in µm².

.. table:: Runs

   =====  =======  ============  ============  =======  ========  =======  ========  =====  =========
   Run    Commit   Level         Stage         WNS      TNS       Hold WS  Overflow  DRC    Area
   =====  =======  ============  ============  =======  ========  =======  ========  =====  =========
   R01    e68b360  model         analysis      --       --        --       --        --     --
   R02    1a1b6d2  both          synthesis     --       --        --       --        --     --
   R03    585c87a  cdec_viterbi  final (GDS)   0.00     0.00      +0.04    0         0      293,552
   R04    85229bb  chip          placement     -6.32    -1460.7   -0.70    --        --     622,619
   R05    7bc4208  chip          placement     -4.16    -157.6    -0.64    --        --     785,757
   R06    68096df  cdec_viterbi  sign-off      +0.76    0.00      +0.02    0         0      --
   R07    f6fd992  chip          placement     -1.90    -133.2    -0.64    --        --     784,650
   R08    a538d46  chip          placement     -0.44    -18.3     --       --        --     790,315
   R09    5eabfff  chip          global route  +0.06    0.00      --       14,607    --     --
   R10    5abfb2e  cdec_viterbi  sign-off      +0.63    0.00      +0.03    0         0      296,477
   R11    5b0fe61  chip          global route  +0.07    0.00      --       7,191     --     --
   R12    d0f5d66  chip          global route  +0.07    0.00      --       1,001     --     --
   R13    8134914  chip          detail route  -1.99    -5.87     +0.08    0         0      --
   R14    d9b0d1a  chip          ECO (cut)     -1.28    -4.23     --       --        --     --
   R15    4113971  chip          route, ECO    -0.03    -0.17     -0.10    0         0      --
   R15    6dc237b  cdec_viterbi  sign-off      +0.63    0.00      +0.03    0         0      296,477
   R15    92cb689  chip          sign-off      -0.73    -45.64    -0.08    --        177    956,820
   R16a   --       chip          repair (1st)  -0.94    --        +0.07    --        --     --
   R16    08c15e6  chip          repair, 1     +0.05    0.00      +0.07    --        --     --
   R16    3d3f97b  chip          sign-off      +0.05    0.00      +0.07    --        0      957,308
   R17    4860691  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R17    4860691  chip          placement     -6.88    -2714.1   --       --        --     --
   R17b   deb9640  chip          placement     -2.90    -58.9     --       --        --     --
   R17b   deb9640  chip          clock tree    -3.43    -172.0    --       --        --     --
   R17b   deb9640  chip          global route  -1.72    -19.5     --       0         --     --
   R17c   5807e47  chip          placement     -1.65    -50.9     --       --        --     --
   R17c   5807e47  chip          clock tree    -2.74    -158.6    -0.47    --        --     --
   R17c   5807e47  chip          global route  0.00     0.00      -0.07    0         --     --
   R18    04572c3  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,100
   R18    04572c3  chip          global route  0.00     0.00      -0.07    0         --     --
   R18    04572c3  chip          detail route  -0.34    -0.35     -0.05    0         0      --
   R19    a3646c7  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R19    a3646c7  chip          global route  0.00     0.00      -0.07    0         --     --
   R19    a3646c7  chip          detail route  -0.34    -0.35     -0.05    0         0      --
   R19    d30ad49  chip          route ECO     +0.10    0.00      -0.04    0         --     --
   R19    d30ad49  chip          final         +0.09    0.00      -0.05    --        --     --
   R19    d30ad49  chip          repair, 1     +0.095   0.00      +0.050   --        --     --
   R19    d30ad49  chip          repair, 2     +0.094   0.00      +0.050   --        --     --
   R19    64cb4b5  chip          flat timing   +0.093   0.00      +0.050   --        --     --
   R19    bf21f44  chip          sign-off (1)  +0.093   0.00      +0.050   --        --     --
   R19    8173b55  chip          sign-off (2)  --       --        --       --        --     --
   R19    e13aa13  chip          sign-off      +0.093   0.00      +0.050   --        0      1,801,696
   R20    5470e88  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R21    7c898a6  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R21    7c898a6  chip          global route  0.00     0.00      -0.07    0         --     --
   R21    7c898a6  chip          detail route  -0.34    -0.35     -0.05    0         0      --
   R21    7c898a6  chip          final         +0.06    0.00      -0.05    --        --     --
   R22    e6f521e  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R22    e6f521e  chip          global route  +0.08    0.00      --       0         --     --
   R22    e6f521e  chip          detail route  -0.34    -0.35     -0.05    0         0      --
   R23    b9cc109  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R23    b9cc109  chip          global route  +0.06    0.00      --       0         --     --
   R23    b9cc109  chip          detail route  -0.36    -0.36     +0.06    0         0      --
   R23    b9cc109  chip          route ECO     -0.10    -0.10     +0.06    0         --     --
   R23    b9cc109  chip          final         -0.10    -0.10     +0.05    --        --     --
   R23    b9cc109  chip          repair, 1     +0.088   0.00      +0.054   --        --     --
   R23    b9cc109  chip          repair, 2     +0.166   0.00      +0.054   --        --     --
   R24    14830ff  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R24    14830ff  chip          global route  -0.00    --        +0.08    0         --     --
   R25    093d8eb  cdec_viterbi  sign-off      +1.33    0.00      +0.06    0         0      299,098
   R25    093d8eb  chip          global route  -0.00    --        +0.08    0         --     --
   R25    093d8eb  chip          detail route  +0.155   0.00      +0.024   0         0      --
   R25    093d8eb  chip          route ECO     +0.156   0.00      +0.023   0         --     --
   R25    093d8eb  chip          final         +0.15    0.00      +0.02    --        --     --
   R25    d60ab32  chip          repair, 1     +0.148   0.00      +0.051   --        --     --
   R25    d60ab32  chip          repair, 2     +0.148   0.00      +0.052   --        --     --
   R25    d60ab32  chip          sign-off      +0.150   0.00      +0.056   --        0      1,806,515
   =====  =======  ============  ============  =======  ========  =======  ========  =====  =========

The records are:

- ``r25_clean.rst``: ``make signoff`` from a fresh clone of 093d8eb, the
  present RTL (14830ff) laid out again after R24 was lost, resumed at
  d60ab32 (the same code). Its final database meets setup and hold in
  every mode at every corner at sign-off, passes DRC, LVS and
  electrical, and meets the chip's IR-drop share (1.4117% of 1.5%, an
  estimate at typical-corner power); the whole sign-off run ended
  SIGNOFF FAIL on the record check alone (runs/signoff.csv held R19's
  figures), with the five ``tool:`` rows open and their stand-ins
  passed. The repair rows are on sign-off's extraction, the sign-off row
  is sign-off's slack check (setup slow, hold fast) and its cell area.
  The layout picture of the final database is ``r25_chip_final.png``;
  the repair's macro-buffer test passes on its over-limit bank outputs
  and its fault case fails.
- ``r24_clean.rst``: the region-flag mend of the frame sequencer (a
  frame whose last cell is dropped for its busy region), with its bench
  run, and ``make signoff`` from a fresh clone of 14830ff, the layout of
  the present RTL with every decode-control mend, the IR feed points of
  the present die and the repair's bank-output mend. Its rows are the
  partition's sign-off (SIGNOFF PASS, R23's figures) and the chip's
  global route; it was lost with its machine in detailed routing.
- ``r23_clean.rst``: the decode-control mends (a level 0 without steps,
  frames due while decodes wait) and the IR feed points of the present
  die, with ``make signoff`` from a fresh clone of b9cc109, the first
  chain of the present RTL; an IR estimate on a placed chip shows the
  correct feed adding about 0.08% of the rail. Its chip rows run through
  the post-route hook (two antenna rounds) and the final stage, whose
  one setup miss (-0.10 ns) is left to the repair passes; the IR drop
  from gate-level activity on the final stage's database, ahead of the
  repair passes, is chip VDD 1.403% and VSS 1.389% of the 1.5% share;
  the layout picture of that database is ``r23_chip_final_stage.png``.
  Its first repair pass met setup and hold on sign-off's extraction but
  left one bank output over its capacitance limit (sign-off electrical
  25 of 28), through a buffer legalised beside the bank's far edge; the
  second pass made it worse (89.26 fF, 19 of 28). The repair is mended
  after b9cc109 (section 10). R23 stops there: its RTL lacks the
  region-flag mend (section 12), which R24 lays out. A first repair pass
  with the mended script on its final stage was cut with the machine in
  its routing (section 13).
- ``r22_clean.rst``: ``make signoff`` from a fresh clone of e6f521e,
  whose chain runs the own checks of the final database in a lane beside
  the GDS, sign-off and hand-off; started after R21 was lost. Its rows
  repeat R21's figures through detailed routing; its section 4 runs the
  rtl check on the chip's placed, clock-tree and global-routed databases
  (pass, pass, fail), which restated the check's tool: row. It was lost
  with its machine after detailed routing.
- ``r21_clean.rst``: ``make signoff`` from a fresh clone again, on a new
  machine after R20's build folder was lost with the old one; the R21
  rows are its partition's sign-off (SIGNOFF PASS, R19's figures), the
  chip's global and detailed routing (R19's figures) and its final stage
  after two antenna rounds (setup +0.06 ns where R19 read +0.09 ns after
  three). The machine was replaced in the first repair pass, and the run
  was lost with its build folder.
- ``r20_clean.rst``: ``make signoff`` from a fresh clone, run in parts
  because it takes longer than a working session, with the resume points
  that make it possible; the R20 rows are its steps' sign-off figures
  (partition: SIGNOFF PASS, R19's figures).
- ``r19_chip.rst``: both levels rebuilt again on a new machine (the
  partition in 20 minutes on fourteen threads, signed off with R17's
  figures), a global-routing capacity trial, the chip's routing, its
  antenna rounds, final stage and both repair passes, the IR drop from
  the gate-level activity of the final netlists, the filled GDS, the own
  checks and flat timing on the final database, and the sign-off checks,
  first in two parts after three whole runs exceeded the machine's memory
  (part 1 in the R19 sign-off (1) row; part 2, LVS 26 of 26 and routing 5
  of 6, in the sign-off (2) row), then the extra DRC rules' findings, the
  own minimum-area check, and a whole ``signoff run --record`` at three
  cores (the R19 sign-off row: SIGNOFF OPEN, every open item on its
  pending row; DRC 0 markers on the kit's main rules and density).
- ``r18_chip.rst``: both levels rebuilt on a new machine (the same
  figures as R17 and R17c) and the chip routed clean.
- ``r01_traceback_depth.rst``: traceback convergence at rate 8/9, which
  led to 128 steps traced forward.
- ``r02_trial_synthesis.rst``: first synthesis of the whole chip, and the
  area cuts that followed.
- ``r03_viterbi_route.rst``: the decoder partition through routing.
- ``r04_chip_place.rst``: first placement of the chip, and the logic
  paths that it showed.
- ``r05_chip_place.rst``: the chip after the first round of RTL timing
  fixes, with scan flops swapped in.
- ``r06_viterbi_signoff.rst``: the first sign-off run of the partition,
  whose figures (R06 row) are sign-off's own, worst over three modes and
  three corners; DRC and LVS passed, mutants and gate-level runs did not.
- ``r07_chip_place.rst``: the chip after the second timing round.
- ``r08_chip_place.rst``: the chip after the third timing round, inside
  the placed goal of -0.5 ns.
- ``r09_chip_route.rst``: the first chip clock trees and global routing,
  which overflowed over the banks, and the 2,720 µm core.
- ``r10_viterbi_signoff.rst``: the partition rebuilt with spares, decap and
  the antenna round after routing, which passed every sign-off check.
- ``r11_chip_route.rst``: the chip on a floorplan opened for routing, and
  the next two floorplan changes (R12).
- ``r13_chip_route.rst``: the chip's own routing capacities, global and
  detailed routing with no overflow and no violation, and the antenna
  rounds after them. R13's slacks are the flow's after global routing and
  its repair (the -1.99 ns path is a scan-in path from an if_data pad,
  still open); its DRC figure is the detailed router's own count. The
  record also holds R13's GDS, own scripts and a longer sign-off run.
- ``r14_chip_eco.rst``: a timing ECO on R13's routed database, cut by the
  machine's shutdown in its first routing iterations. Its slacks are the
  ECO's own after sizing, on extracted parasitics.
- ``r15_chip_fresh.rst``: both levels rebuilt from the repository on a new
  machine, with the fixes that R13 and a first pass of R15 called for. The
  chip row gives the flow's figures on extracted wires after the routing
  ECO; the partition row is sign-off's, the same as R10's.

- ``r16_chip_eco.rst``: R15's full sign-off, why the flow's timer missed
  its misses (sign-off's corners scale wire capacitance by 1.12 and 0.88),
  and the repair stage on the final database in two passes, with the pad
  straps drawn again. The R15 sign-off row and all R16 rows give sign-off's
  figures (worst over three modes and three corners); the R15 DRC figure is
  sign-off's marker count (9 Slt.c.TM2, 84 TV2.a, 84 TV2.b). R16a ran the
  stage's first version, before d05533a, and was discarded.

- ``r17_partition.rst``: the partition rebuilt with the flow's corners at
  sign-off's wire capacitance (1.12 slow, 0.88 fast), signed off with its
  own bench; the row gives sign-off's figures.

- ``r17_chip.rst``: the chip rebuilt with the inverse bit address blocks
  on a 3,050 µm core: the first placement's failures inside the blocks,
  their pipelining, and the second placement, clock tree and global
  routing (R17b), whose worst figure is recovery at the decoders' reset
  pins. Placement rows give the detailed-placement report (ideal clocks,
  nominal wires); the clock-tree row is the stage's final report.

Overflow is the router's total of overflowed tracks, from the congestion
report of the iteration named in the record; slack after global routing
is the flow's own figure after the clock tree. Areas of the chip rows are
left out until the chip routes.

Hold figures before the clock tree are with ideal clocks and are repaired
after it. The pictures are ``r03_viterbi_final.png`` (the routed
partition), ``r05_chip_place.png`` and ``r07_chip_place.png`` (the placed
chip), ``r12_chip_cts.png`` (the chip on its final floorplan after the
clock tree) ``r13_chip_route.png`` (the chip after detailed routing
and its antenna rounds) ``r15_chip_route.png`` (the rebuilt chip after
detailed routing, before its ECO) and ``r16_chip_final.png`` (the chip's
final database after the repair stage, written by ``make
gemshorn_cdec-picture`` on a copy of it) ``r17b_chip_grt.png`` (the
chip rebuilt with the inverse blocks, after global routing) and
``r19_chip_final.png`` (the rebuilt chip after its second repair pass,
before fill).
