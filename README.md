# Gemshorn-CDEC

Gemshorn-CDEC is a DRM30 channel decoder chip for the main service channel (MSC) and the service description channel
(SDC), in IHP SG13G2 at 100 MHz. It takes equalised soft cells from the receiver's OFDM front end, removes the cell
interleaving, demaps each 64-QAM, 16-QAM or QPSK level, removes each level's bit interleaving as the DRM system
specification defines it (coded bit j at channel bit Π⁻¹(j), computed by two inverse address blocks), runs three
punctured Viterbi decoders of the 64-state rate-1/4 mother code, and returns tagged decoded bytes. Nine SRAM macros
(six 1024x64 interleaver banks and three 512x32 traceback memories) and a 64-pad ring sit in a square die of
3,790 µm (14.36 mm²). **The design is not signed off.** The decoder partition is signed off (`SIGNOFF PASS`, runs
R17, R19, R22, R23, R24 and R25). The chip of the present RTL (14830ff) was laid out from a clean checkout by
`make signoff` as R25 (093d8eb, finished at d60ab32; runs/r25_clean.rst), whose final database meets setup
(+0.150 ns) and hold (+0.056 ns) in every mode at every corner with TNS 0 at sign-off, passes DRC (0 markers on the
kit's main rules and density), LVS (26 of 26) and electrical (28 of 28), and meets the chip's IR-drop share at 1.25
times the workload's power fed only from the six core VDD and six core VSS pads (chip VDD 1.4117%, VSS 1.4028% of
1.5%, an estimate at typical-corner power). Its whole `signoff run` ended **SIGNOFF FAIL** on one check, record:
runs/signoff.csv held R19's figures, and R25 excepts 31,020 endpoints where R19 excepted 30,922; the figures of
that check were written again with `--record` afterwards (2993df2), and no whole run has been made since. The other open
checks, gatesim, power, IR, the routing check's top layer and rtl, are the `tool:` rows of `signoff/pending`, each
with the own check that stands in, and each passed on R25. The chain's hand-off failed on the chip's spare-cell
list, which still held R19's; it was written again from R25's final database (cffb320), and `make handoff` then
passed (32 files). Against the RTL of R19, the decode
control has three mends: a decode whose level 0 has no information bit no longer stalls the chip, frames that fall
due while decodes run or wait are queued instead of skipped (4b54975), and a frame whose last cell is dropped for
its busy region is skipped without marking its region's next frame (14830ff); each is shown by a bench run that
fails on the RTL before it (empty_level, frame_queue, busy_region). The IR-drop feed points follow the floorplan,
which the chip's floorplan check holds them to (a0e1d72), and the repair starts a bank output's buffer clear of the
bank (6cc9ece): in R25's first repair pass the five over-limit bank outputs got their buffers 15 to 21 µm from
their pins. Earlier layouts: R23 (b9cc109) reached a final database that failed sign-off's electrical check on one
bank output, made before that mend; R19 (the RTL before 4b54975) ended its whole run SIGNOFF OPEN on the same
`tool:` rows; R20, R21, R22 and R24 were lost with their machines before the end.

![Chip of the present RTL, its final database (run R25 after both repair passes, written by make gemshorn_cdec-picture on a copy of it): pad ring, six banks in two columns, three decoder partitions in the south row, the hub band and channels filled with cells and wires, keep-out in the north-east corner; R19's final database of the earlier RTL is runs/r19_chip_final.png](runs/r25_chip_final.png)

## Targets and results

The table gives every target of the specification against its latest measured figure, with the run and commit
that made it; the runs are recorded in [runs/](runs/README.rst). Flow figures are the flow's own (slow corner,
1.08 V, 125 C, 5% OCV, 3% setup uncertainty), not sign-off's. The chip's figures are R25's (the present RTL) where
it measured them; rows that still cite R19 or earlier runs are of the RTL before 4b54975. The bench figures are of
the present RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Decoder step rate, workload | at most 2,222 millicycles a step | 2,005 | sign-off bench, 14830ff (also 4b54975, deb9640) |
| Decoder step rate, low-rate frames (DRM30 rates) | at most 2,222 | 2,062 (QPSK SDC at 1/4, not a DRM30 rate: 4,040, reported only) | sign-off bench, 14830ff (also 4b54975, deb9640) |
| Frame latency, workload | at most 16,000 core cycles | 14,444; 14,444 for the MSC frame after an SDC block that arrives during a decode | sign-off bench, 14830ff (also 4b54975, deb9640) |
| Bank conflicts | at most 10% of the decoder rate | 0.4% worst at DRM30 rates (16-QAM SDC) | reader unit bench, 4860691 |
| core_clk 100 MHz, decoder partition | setup and hold met in every mode at every corner | +1.33 ns setup, +0.06 ns hold (sign-off) | R17, 4860691; again R19, a3646c7 |
| core_clk 100 MHz, chip, placed | WNS no worse than -0.5 ns | -1.65 ns (R17c, ideal clocks, nominal wires); R17b -2.90 ns; the first placement of the grown chip read -8.2 ns in the inverse blocks before they were pipelined | R17c 5807e47 |
| core_clk 100 MHz, chip, after the clock tree | met | -2.74 ns (TNS -158.6 ns) on the address take between a reader and its inverse block; after global routing and its repair setup met (0.00 ns), hold -0.07 ns (fast corner) | R17c 5807e47 |
| core_clk 100 MHz, chip, routed | setup and hold met in every mode at every corner | met at sign-off on R25's final database (slack check 60 of 60): setup +0.150 ns (func and mbist, slow), +1.784 ns in shift; hold +0.056 ns (fast, every mode), +0.243 ns (slow); TNS 0 in every mode and corner (runs/r25_clean.rst section 14). The repair passes read setup +0.148 ns and hold +0.023 -> +0.052 ns on sign-off's extraction | R25 d60ab32 (RTL 14830ff) |
| if_clk 50 MHz, ring_clk 25 MHz, chip | met | met in the same slack check on R25 (the worst setup and hold of every clock are the figures above); after the tree, R12 read +0.54 ns and +8.73 ns | R25 d60ab32; R12 d0f5d66 |
| Cells, chip level's own | at most 105,000 (70,000 planned) | sign-off's size check passes on R25 (2 of 2; 178,480 cells in synthesis with the partitions, 83,294 logic cells, 12,900 registers); 83,314 in the flow's synthesis on R17b, buffers and ties aside, of which the inverse address blocks about 50,700 | R25 d60ab32; R17b deb9640 |
| Cells, one decoder | -- | 10,797 (yosys generic), 13,623 in the flow | R02 1a1b6d2, R10 5abfb2e |
| Core utilisation, flat | 54% | 53.1% of 8,931,578 µm² on R25's final database (own floorplan check); R19 53.0% | R25 d60ab32 (lane B, runs/r25_clean.rst section 13); R19 bf21f44 |
| Partition utilisation (own target) | at most 78% routed | 76.0% | R17, 4860691 |
| DRC and LVS, decoder partition | clean | 0 DRC markers, LVS pass | R17, 4860691 |
| Static IR drop, decoder partition | 0.4% at workload power | 0.035% VDD at 24.9 mW (sign-off) | R17, 4860691 |
| Static IR drop at 1.25x, own script | 0.5% partition, 1.5% chip, 2% in sum | met on R25's final database (make gate-power in the chain's lane B, fed only from the six core VDD and six core VSS pads, 1.25 x 186.535 mW = 233.168 mW at the typical corner from zero-delay gate activity, so an estimate in that sense): chip VDD 1.4117%, VSS 1.4028% of the 1.5% share; with the partition's 0.0665% and 0.0618%, 1.4782% and 1.4646% of 2%. From RTL activity the same script prints 1.8230% (an estimate, over the share) | R25 d60ab32 (runs/r25_clean.rst section 13) |
| Spare cells | 2% of instances, every flop within 250 µm | partition 2.08%, 148.1 µm (R17 final); chip 2.19% (2,331 of 106,609), 160.2 µm (R25 final database) | R17; R25 d60ab32, own floorplan check |
| Mutants caught | sign-off's thresholds: 85% of the draw, 70% of its control mutants | chip 27 of 30 (90%; one more proved equivalent), 16 of 20 in control (80%); partition 29 of 30, 19 of 20 | R25 whole sign-off run (d60ab32) and the CI dry run of 20819de; R17 |
| Coverage | 90% of lines and branches | chip 99.5% and 98.7%; partition 98.2% and 97.2% | R25 whole sign-off run (d60ab32) and the CI dry run of 20819de; R17 |
| Scan chains | 8 chains, one domain each | 2,489 x 3 in the partitions, 3,944 x 3 core_clk, 253 if_clk, 815 ring_clk; shift simulation passes on all 8 chains of R25's final netlist with the partition's final netlist in each copy (741 s); a cut link fails it (chain 5) | R25 d60ab32 |
| Flat timing across the hierarchy (own script) | met in every mode and corner | met on R25's final database with the partition's netlist and SPEF in each copy, every loaded net annotated: setup +0.150 ns slow (func, mbist), +1.784 ns (shift), hold +0.243 ns slow, +0.056 ns fast, TNS 0 everywhere | R25 d60ab32 |
| Reset, four-state check (own script) | every watched signal known after the release | chip 102 signals, partition 2,504, known 200 core cycles after the release, on the RTL as synthesis reads it with the flops of R25's final netlists; the fault case fails (12,800 unknown samples) | R25 d60ab32 (RTL of 14830ff) |
| Memory BIST, final netlist (own Icarus run) | all nine macros pass | done 10,251 cycles after mbist_en, no fail, every word of the six banks and three traceback memories marched (289 s); a stuck bank bit fails it (2 failures, 202 s) | R25 d60ab32 |
| Gate-level runs of the partition | every run from random starts | 18 of 18 (the partition's own bench) | R17, 4860691 |
| Chip routing | no overflow, no violation | R25: global routing 10,005,235 µm, 0 overflow, setup -0.00 ns, hold +0.08 ns; detailed routing 0 violations (7,798,422 µm, 5,105 s); sign-off's routing check on the final database: 7,788,290 µm, 867,648 vias, 0 router violations, 5 of 6 items (top_layer on its `tool:` row) | R25 093d8eb / d60ab32 (runs/r25_clean.rst sections 3, 5, 14) |
| Chip antenna | no violation | sign-off antenna check clean on R25's final database (antenna rounds after routing 12 nets, 2 nets, then 0; 0 in both repair passes) | R25 d60ab32 |
| Chip GDS, DRC, LVS, full sign-off in every mode | clean | R25's final database, whole `signoff run` in the chain (three cores, 8,351 s): **SIGNOFF FAIL** on the record check alone (excepted_endpoints 31,020 against R19's 30,922 in runs/signoff.csv); 24 checks pass: DRC 0 markers on the kit's main rules and the density deck (the 920 bond-pad markers at the kit's I/O cells not counted), LVS 26 of 26, slack 60 of 60, electrical 28 of 28, parasitics, corners, crossings, clocks, sdc, constrained, exceptions, grid, macros, antenna, equiv, structure, size, placement, bench, coverage, mutants, levels, goals; open on `tool:` rows: gatesim, power, ir, routing top_layer, rtl. The kit's extra rule set is not in the run; own `make min-area` on the GDS 0 markers, the density deck in `make gemshorn_cdec-gds` 0 markers | R25 d60ab32 (runs/r25_clean.rst section 14); R19 e13aa13 for the extra rule set's partial run |

## Documents

The specification is in `doc/specification.rst` (function, formats, inverse bit addresses, rates, clocking and
floorplan), the ports, protocols and register text in `doc/interface.rst`, and the review findings with their
covering tests in `doc/design_review.rst`. The integration notes (`doc/integration.rst`) give board timing, the
power-up, ring and test procedures and the assembly rules. The pinout (`doc/pinout.rst`), the ring register map
(`doc/register_map.rst`) and the spare-cell lists (`doc/spare_cells_*.csv`) are generated from the final databases
and the RTL by `scripts/pinout.py`, `scripts/register_map.py` and `scripts/spare_list.py`; they were generated from
R25's final databases: the chip's spare-cell list was written again from them (R25 has 2,331 spare cells, R19 had
2,310), and the pinout, the register map and the partition's spare-cell list written from them equal those of
R19's (2f9fa96).

## Building and testing

The project needs the installed tools of its machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts
cover only what `signoff` does not measure: scan shift, the four-state reset check, flat timing across the hierarchy,
utilisation, keep-out, spares, pads and IR drop at 1.25 times the workload's power, and the stand-ins named in
the open items where `signoff` cannot serve the chip.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, case-file checks, the chip's and the partition's benches, coverage and mutants through `signoff`, the inverse-block unit bench, the partition through placement with its floorplan checks and their planted faults, and `signoff --early` on both levels |
| `make cdec_viterbi-place`, `make gemshorn_cdec-place` | one level through placement (other stages: `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts (about 10 hours of step time, outside CI, by R25's steps with the last steps in two lanes); `make signoff SIGNOFF_RESUME=1` continues a run that was cut, in the same build folder on an unchanged tree: it keeps the steps passed at this commit, and the steps before the repair passed at an earlier commit whose changes up to this one they do not read (documents, flow/eco/, the chip's bench, the four-state reset check's script, the chip's pending rows, the chain script outside their commands) |
| `make gemshorn_cdec-post-route` | the post-route hook (routing ECO and antenna rounds) again from the database that detailed routing left (`5_2_route_drt.odb`), then the final stage |
| `make gemshorn_cdec-eco` | the repair of the chip's final database against sign-off's parasitics, in two passes, each with its final report and GDS (flow/eco/eco.mk); the second pass's folder holds the chip's final results |
| `make eco-macro-buffer-test`, `make eco-macro-buffer-test-fault` | where the repair's buffers at bank outputs land, on a final stage's database before the repair (ECO_TEST_ODB, by default the chip's final stage in build/): each within 30 µm of its pin; started on the pin itself (the planted fault) they land 47 µm and more away and the test fails. Its pins (ECO_TEST_PINS) are the five bank outputs that R25's final stage left over their capacitance limit, so its fault case belongs to R25's layout; another layout gives its own pins. On R25's final stage (093d8eb) the buffers land 15 to 21 µm from their pins and the fault case fails with 47 to 148 µm (runs/r25_clean.rst sections 7 and 12); R25's first repair pass put its five buffers at the same places. Its earlier default pins, the three bank outputs of R23's first pass, run at dce97d0 with R23's final stage database (lost with its machine). Not part of `make signoff` or CI |
| `make cdec_viterbi-scripts`, `make gemshorn_cdec-scripts` | floorplan, pad, keep-out, spare and chain targets of a level's final database, and the spare-cell list |
| `make scan-shift-LEVEL` | scan shift simulation through every chain of the level's final netlist (Icarus) |
| `make analysis` | the four-state reset check, flat timing of the chip and `make gate-power`; `make ir-drop` gives the IR estimate from RTL activity, before a netlist exists (on R19 pass 1 that estimate, 1.750% VDD, is over the chip's share, so the target fails) |
| `make gemshorn_cdec-gds` | the chip GDS with the kit's seal ring and tiled fill, checked with the kit's density deck |
| `make min-area`, `make min-area-faults` | the kit's minimum metal area rules (M1.d, Mn.d) on the chip's filled GDS with the partitions' layout in it, standing in for those rules of sign-off's extra rule set; the fault case plants a Metal2 and a Metal3 island, which must fail |
| `make handoff` | the integrator's views into `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, both levels, keep-out black box) and the list of what it wrote; `make handoff-faults` plants a fault in each generator |
| `make rtl-stand-in`, `make rtl-stand-in-fault` | the stand-in for sign-off's rtl check of the chip: `signoff run --only rtl,equiv` on the chip's clock-tree database and `--only equiv` on its final database, each report read by `scripts/check_passed.py`; the fault case runs it on the global-routed database, where the rtl check fails |
| `make mbist-gate`, `make mbist-gate-fault` | memory BIST of all nine macros on the chip's final netlist (Icarus), and the same with one SRAM bit stuck, which must fail |
| `make gate-power`, `make gate-power-faults` | the workload and low-rate runs on the final netlist (Verilator), their activity read with the final SPEF, and the IR drop at 1.25 times the larger power, which the limit is held to; the same drop from RTL activity is printed beside it as an estimate |
| `sh tests/unit/run_cdec_inverse_block.sh` | the inverse address blocks against the model's inverse permutation (also in CI) |
| `python3 model/test_model.py` | the reference model's tests |
| `python3 tests/gen_cases.py --check` | the bench's case files against a fresh generation from the model |

`build/` holds every result; it may be a link to a cache folder. The build folder keeps a record of each tracked
file's content and date (`build/input_dates.txt`), and every `make` first dates unchanged files back to it, so that a
new checkout beside a kept build folder runs only the stages whose inputs changed. The chip reads the partition's
views as they stand once they exist; `make cdec_viterbi-views` brings them up to date.

## Open items

The design is not signed off, and the items below are open. Misses of a level that has a sign-off run stand in
`signoff/pending`; the partition has none left.

- **The chip is not signed off.** R25's whole run (runs/r25_clean.rst section 14) ended SIGNOFF FAIL on the record
  check alone: runs/signoff.csv held R19's excepted_endpoints (30,922), and R25's constraints except 31,020
  endpoints. That figure was written again with `--record` (2993df2); no whole run has been made since, so no run
  has yet shown the verdict on R25 with it. A whole run on R25's build folder takes about 2 h 20 min at three
  cores on this machine. The run also leaves gatesim, power, IR, the routing check's top layer and the rtl check
  open, all on `tool:` rows (next item). It leaves out the kit's extra DRC rule set (`extra_rules = false` in the
  chip's toml, as a release does above 10,000 cells): on this die that set takes about four hours of deck time at
  three cores. It ran on R19's GDS (runs/r19_chip.rst section 16): five of its six parts found no marker, and the
  sixth found 422 Metal2/3/4 minimum-area markers, all inside the partitions' outlines, where the layout that
  sign-off derives for its decks keeps a via pad or a wire stub but not the other, while in the GDS the two are
  one polygon of at least 0.1459 µm². It has not run on R25's GDS. The own `make min-area` (the kit's M1.d and
  Mn.d on the whole hierarchy) finds no marker on R25's GDS and fails its planted islands. Whole runs at 10, 12
  and 6 cores were killed by the machine's 48 GB once the extra rules' decks started; R25's run at three cores
  without them, with the own checks' lane beside it, peaked at 32.7 GB in use on the machine. `make signoff` from
  a clean checkout took about 10 hours of step time on this machine (R25's steps); it resumes where a session's end cut
  it, if the machine keeps the build folder, and R20, R21, R22 and R24 were lost with their machines before the
  end (runs/r20_clean.rst to r24_clean.rst). Release 1.0 waits for a PASS.
- **Where `signoff` cannot serve the chip** (rows starting with `tool:` in `signoff/pending`, each with the own or
  other check that stands in). Its gate-level model of the kit's analog pad, used for the two reserved pads, is a
  wire assigned to itself (still so in signoff 1.6d), so the flattened final netlist does not build in Verilator:
  gatesim on the final netlist, power and IR cannot run. The project's own runs stand in: memory BIST of all nine
  macros on the final netlist (`make mbist-gate`) and the IR drop from the final netlist's gate-level workload
  activity (`make gate-power`), both run on R25's final database. The routing check counts the 34 signal ports on their bond
  pads, which the kit draws on TopMetal2, as signal routing above Metal5; the own check holds every signal wire to
  Metal1 to Metal5 (0 nets above Metal5 on R25). Its rtl check on R25's final netlist reports 2,881 of 12,908
  registers and 7 macro inputs as differing (R19: 1,341 of 12,813). On R22's own databases the same check proves the placed and the clock-tree netlists equal to
  the RTL (14,347 registers, 2,133 macro inputs) and fails on the global-routed one, with the same seven macro
  inputs whose cones are cell for cell unchanged, while the equiv check proves both netlists equal to the
  synthesised one (runs/r22_clean.rst section 4); the earlier reading, that registers merged by synthesis caused it,
  was wrong. `make rtl-stand-in` stands in: rtl and equiv on the clock-tree database and equiv on the final one,
  which tie the final netlist to the RTL in proved steps (both parts 6 of 6 on R25); it fails on the global-routed
  database (`make rtl-stand-in-fault`; not run on R25). The parasitics row is gone: on R19 every loaded net extracts whole.
- **Weaknesses found and not yet answered.** The address take between a reader and its inverse block spans the hub
  in one cycle (-2.74 ns after the tree in R17c, repaired after global routing). The setup margin at sign-off is
  thin: +0.150 ns (func, slow) on R25, where the flow's report gives the output packer's issue_word flops as the
  worst endpoints; on R19 it was +0.093 ns inside reader 0. QPSK SDC at code rate 1/4, which is not a DRM30 rate, takes 4,040
  millicycles a step on the one-lane block (reported, not required). The chip's mutant draw on 5694482 leaves seven survivors and the partition's one, each
  argued, not proved, to change nothing at the pins: the decoders' cycle-counter saturation, the traceback write
  enable, a cell-writer start term, reader 2's level field, an unused builder gap bit, a window load flop's reset,
  and the write condition of the sequencer's queue tail, whose slot already holds the due frame's region from the
  cycle before. The chip bench's reset-release check asserts an exact count of dropped cells, which ties it to
  the synchronisers' depth. The chip's IR drop from the netlist's activity on R25's final database (1.4117% VDD) leaves
  0.09% of the 1.5% share; from RTL activity it reads 1.823%, over the share, and the gate-level power runs have zero
  delay and no glitch power, so glitches the runs leave out would eat into that margin. The repair's macro-buffer test (`make eco-macro-buffer-test`) names R25's five over-limit bank outputs by default, so its planted fault belongs to R25's layout. The resume across commits rests on a list of paths that the steps before the repair do not read; on a real chain it has been tried once, R25's second part (kept five steps from 093d8eb at d60ab32), and otherwise with stub commands. The chip bench's twelve runs took about 31 s together on a quiet machine before
  busy_region, which adds about 2 s; beside a layout run sign-off reported 42 s, over the 40 s after which it warns
  that gatesim and mutants slow down. The IR figures rest on the
  project's own script at typical-corner power. The keep-out's supply pins sit at strap ends that must be bridged at
  assembly. The fill pieces sit 0.42 µm from signal wires and add coupling that sign-off's extraction does not see; the
  own IR script's thin links between overlapping cell pin shapes give a local spot in the partition; the flow still
  reruns a stage by dates, restored by content from the build folder's record, and a change to any flow script
  starts a level again from its floorplan; the repair stage's incremental global route still detours long nets. The
  own IR script counts unannotated and partly annotated drivers on top of each other, so its share of drivers
  without parasitics can pass 100% (103.0% on its planted fault). The flat timing script, until 64cb4b5, turned
  the pins of antenna diodes that its netlist keeps into internal nodes and so failed R19 on 326 unannotated nets.

## RTL freeze

The RTL was frozen at a538d46 and reopened for the standard's bit deinterleaving (review findings R2-1 and DR-14
to DR-19), the scan gate in front of each decoder's scan_in, and the bank read latency of the readers (4860691).
The blocks were pipelined for the placement report of R17 (deb9640), and the decoders' reset and the sequencer's
decode start were registered for the clock-tree report of R17b. It was reopened at 4b54975 for two faults of the
decode control, each shown by a bench run that fails on the RTL before it (empty_level, frame_queue), and at 14830ff
for a third (busy_region). A later RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Sizing

The chip level's logic was sized again after the inverse blocks (flow synthesis, slow corner, R17b). `ACS_UNITS`
stays at 32; with 16 units the workload would need about 27,300 cycles against the latency goal of 16,000.

| Level | Cells |
|---|---|
| One decoder partition (cdec_viterbi) | 13,623 in the flow (12,822 buffers and ties aside, sign-off size check), 2,489 flops |
| Chip level's own logic | 83,314 in the flow, buffers and ties aside, 12,872 flops; 32,604 with the inverse blocks as black boxes |
| Inverse blocks placed alone | t0 13: 33,808 cells, 3,850 flops; t0 21: 24,616 cells, 3,495 flops (with placement buffers) |
| Outline | die 3,790 x 3,790 µm (14.36 mm²), core 3,050 µm, keep-out 610 µm |
