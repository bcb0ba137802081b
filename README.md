# Gemshorn-CDEC

Gemshorn-CDEC is a DRM30 channel decoder chip for the main service channel (MSC) and the service description channel
(SDC), in IHP SG13G2 at 100 MHz. It takes equalised soft cells from the receiver's OFDM front end, removes the cell
and bit interleaving, demaps each 64-QAM, 16-QAM or QPSK level, runs three punctured Viterbi decoders of the 64-state
rate-1/4 mother code, and returns tagged decoded bytes. Nine SRAM macros (six 1024x64 interleaver banks and three
512x32 traceback memories) and a 64-pad ring sit in a square die. **The design is not signed off.** The decoder
partition is signed off on its own (`SIGNOFF PASS`, run R10, rebuilt figure for figure on a new machine in R15). The
chip routes with no global-routing overflow and no detailed-routing violation. A repair stage on its final database
against sign-off's own parasitics (R16) closes setup, hold and recovery in every mode at every corner at sign-off
(setup +0.053 ns, hold +0.073 ns). In a full sign-off run of the chip LVS, slack and electrical pass and DRC finds no
marker; the run's verdict is FAIL, only because DRC's pending row had nothing left under it (removed since). It is
still open on the cell count, on the routing check's top layer at the bond pads, and on items where the `signoff`
command cannot serve the design; see the open items.

![Chip after the repair stage (run R16, final database): pad ring, six banks in two columns, three decoder partitions in the south row, the hub band and channels filled with cells and wires, keep-out in the north-east corner](runs/r16_chip_final.png)

## Targets and results

The table gives every target of the specification against its latest measured figure, with the run and commit
that made it; the runs are recorded in [runs/](runs/README.rst). Flow figures are the flow's own (slow corner,
1.08 V, 125 C, 5% OCV, 3% setup uncertainty), not sign-off's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Decoder step rate, workload | at most 2,222 millicycles a step | 2,004 | sign-off bench, R10, 5abfb2e |
| Decoder step rate, low-rate frames | at most 2,222 | 2,062 | sign-off bench, R10, 5abfb2e |
| Frame latency, workload | at most 16,000 core cycles | 14,438 | sign-off bench, R10, 5abfb2e |
| Bank conflicts | at most 10% of the decoder rate | 5.9% worst (QPSK SDC at 1/4) | reader unit bench, 7bc4208 |
| core_clk 100 MHz, decoder partition | setup and hold met in every mode at every corner | +0.63 ns setup, +0.03 ns hold (sign-off) | R10, 5abfb2e |
| core_clk 100 MHz, chip, placed | WNS no worse than -0.5 ns | -0.44 ns on the 2,400 µm core (R08); -1.06 ns on the 2,750 µm core (R15, ideal clocks, cell writer to output packer) | R08 a538d46, R15 b9a91b4 |
| core_clk 100 MHz, chip, after the clock tree | met | +0.06 ns setup, +0.08 ns hold (flow, placement parasitics); after global routing and its repair +0.06 ns, +0.06 ns | R15, b9a91b4 |
| core_clk 100 MHz, chip, routed | setup and hold met in every mode at every corner | sign-off on the final database after the repair stage: setup +0.053 ns, hold +0.073 ns, recovery and removal met in func, shift and mbist at all three corners (R15 before it: setup -0.355 ns, recovery -0.732 ns, hold -0.082 ns) | R16 pass 2, 3d3f97b |
| if_clk 50 MHz, ring_clk 25 MHz, chip | met | +0.54 ns, +8.73 ns after the tree | R12, d0f5d66 |
| Cells, chip level's own | at most 37,500 (25,000 planned) | 42,808 in the synthesised netlist, buffers and ties aside (sign-off size check: open) | R16, 3d3f97b |
| Cells, one decoder | -- | 10,797 (yosys generic), 13,623 in the flow | R02 1a1b6d2, R10 5abfb2e |
| Core utilisation, flat | 54% | 53.4% final (51.7% placed) on the 2,750 µm core; R13 final 54.4% on the 2,720 µm core | R16 pass 2, R15, R13 83adc3a, own floorplan check |
| Partition utilisation (own target) | at most 78% routed | 75.6% | R10, 5abfb2e |
| DRC and LVS, decoder partition | clean | 0 DRC markers, LVS pass (R10, again in R15) | R10 5abfb2e, R15 6dc237b |
| Static IR drop, decoder partition | 0.4% at workload power | passes sign-off's check | R10, 5abfb2e |
| Static IR drop at 1.25x, own script | 0.5% partition, 1.5% chip | chip VDD 1.390%, VSS 1.307% (R16 pass 2, with the new pad straps); partition VDD 0.147%, VSS 0.086% (rerun in the same session on the R15 partition); at RTL-activity power (estimate) | R16 3d3f97b |
| Spare cells | 2% of instances, every flop within 250 µm | partition 2.10%, 149.4 µm; chip 2.11% (1,197 of 56,605), 170.9 µm; both final | R15 partition, R16 pass 2 chip, own floorplan check |
| Mutants caught | 26 of 30, 14 of 20 in control | chip 26 of 30, 18 of 20; partition 26 of 30 | CI, 264e9b3; R10, 5abfb2e |
| Coverage | 90% of lines and branches | 99.1% and 98.0% | CI, 264e9b3 |
| Scan chains | 8 chains, one domain each | 2,489 x 3 in the partitions, 1,780 x 3 core_clk, 253 if_clk, 815 ring_clk; shift simulation passes on all 8 chains of the chip's final netlist with the partition's final netlist in each copy | R16 pass 2, 3d3f97b (R15 final too) |
| Flat timing across the hierarchy (own script) | met in every mode and corner | chip on R16 pass 2 with the partition's netlist and SPEF in each copy: hold met everywhere (+0.211 ns slow, +0.029 ns fast), shift setup met; func and mbist setup -1.640 ns slow (TNS -3.857 ns) and -0.246 ns fast on the scan-in paths from the if_data pads to the partitions' first scan flops under the 10 ns crossing bound, which have no scan gate; the spare tie net of the parasitics row is unannotated (fails the run); partition met (R10) | R16 3d3f97b, script at the landing commit |
| Reset, four-state check (own script) | every watched signal known after the release | chip 102 signals, partition 2,504, known 200 core cycles after the release | R16 session, RTL at the landing commit |
| Gate-level runs of the partition | every run from random starts | 24 of 24 | R10, 5abfb2e |
| Chip routing | no overflow, no violation | global routing 0 overflow (12.4% of resources); detailed routing 0 violations after 22 iterations (R15), and after each repair pass (R16) | R15 4113971, R16 3d3f97b |
| Chip antenna | no violation | sign-off antenna check clean on the final database (R15: 74 nets after detailed routing, 0 after the ECO's diodes and two rounds; R16: one round of 2 diodes in pass 1, none needed in pass 2) | R15 a61741c, R16 3d3f97b |
| Chip GDS, DRC, LVS, full sign-off in every mode | clean | R16 pass 2 (`signoff run --record`, 4,006 s): 22 checks pass, DRC finds no marker on the whole-die GDS with seal ring and fill and fails only on its stale pending row, removed since (R15: 9 Slt.c.TM2 and 84 each of TV2.a and TV2.b at the pad straps), LVS 26 of 26, slack, electrical, clocks, sdc, antenna, grid, macros, equiv, mutants and bench pass; open: size (locked limit), routing top layer (the ports on their bond pads, limit misstated for a padded chip), and gatesim, power, IR, rtl and one net's parasitics, where the command cannot serve the chip (`tool:` rows); the kit's density deck 0 markers | R16 3d3f97b |

## Documents

The specification is in `doc/specification.rst` (function, formats, rates, clocking and floorplan), the ports,
protocols and register map in `doc/interface.rst`, and the review findings with their covering tests in
`doc/design_review.rst`.

## Building and testing

The project needs the installed tools of its machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts
cover only what `signoff` does not measure: scan shift, the four-state reset check, flat timing across the hierarchy,
utilisation, keep-out, spares, pads and IR drop at 1.25 times the workload's power.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, case-file check, the chip bench, coverage and mutants through `signoff`, the partition through placement with its floorplan checks and their planted faults, and `signoff --early` on both levels |
| `make cdec_viterbi-place`, `make gemshorn_cdec-place` | one level through placement (other stages: `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts (hours, outside CI) |
| `make gemshorn_cdec-post-route` | the post-route hook (routing ECO and antenna rounds) again from the database that detailed routing left (`5_2_route_drt.odb`), then the final stage |
| `make gemshorn_cdec-eco` | the repair of the chip's final database against sign-off's parasitics, in two passes, each with its final report and GDS (flow/eco/eco.mk); the second pass's folder holds the chip's final results |
| `make cdec_viterbi-scripts`, `make gemshorn_cdec-scripts` | floorplan, pad, keep-out, spare and chain targets of a level's final database, and the spare-cell list |
| `make scan-shift-LEVEL` | scan shift simulation through every chain of the level's final netlist (Icarus) |
| `make analysis` | static IR drop at 1.25 times the larger bench power, the four-state reset check and flat timing of the chip |
| `make gemshorn_cdec-gds` | the chip GDS with the kit's seal ring and tiled fill, checked with the kit's density deck |
| `python3 model/test_model.py` | the reference model's tests |
| `python3 tests/gen_cases.py --check` | the bench's case files against a fresh generation from the model |

`build/` holds every result; it may be a link to a cache folder. The build folder keeps a record of each tracked
file's content and date (`build/input_dates.txt`), and every `make` first dates unchanged files back to it, so that a
new checkout beside a kept build folder runs only the stages whose inputs changed. The chip reads the partition's
views as they stand once they exist; `make cdec_viterbi-views` brings them up to date.

## Open items

The design is not signed off, and the items below are open. Misses of a level that has a sign-off run stand in
`signoff/pending`; the partition has none left.

- **Chip routing and repair.** R15 rebuilt the chip from the repository on the 2,750 µm core: global routing with
  no overflow, detailed routing with no violation after 22 iterations, and a routing ECO in the route stage that took
  setup on the flow's extraction from -1.551 ns to -0.025 ns. Sign-off then still found recovery -0.732 ns, setup
  -0.355 ns, hold -0.082 ns and 48 slew and capacitance pins: its slow corner scales wire capacitance by 1.12 and its
  fast corner by 0.88, and the flow's extraction is nominal at both. The repair stage (R16, `make gemshorn_cdec-eco`,
  flow/eco/) reads sign-off's own parasitics of the final database, strengthens drivers, sizes paths, adds hold cells,
  takes fill out only around the 46 changed cells and routes them again. The incremental global route detoured the
  repaired long nets up to four times their length in a first pass; the route stage's guides are now given back to
  them. After R16 setup is +0.053 ns, hold +0.073 ns and recovery met at sign-off, in every mode and corner.
  The flow's own corners still lack the capacitance scaling, so the route stage cannot see these misses itself; see
  runs/r16_chip_eco.rst.
- **Chip sign-off results.** See the table of section "Targets and results" and `signoff/pending`, a row each. On
  R16's final database slack and electrical pass in every mode and corner, DRC finds no marker and LVS passes. Open: the
  cell count (see the full sign-off in runs/r16_chip_eco.rst). The routing check's top layer counts the 34 signal ports on their bond
  pads, which the kit draws on TopMetal2. The requirements route signals on Metal1 to Metal5, which the own check
  holds on every wire, so the locked limit misstates the requirements for a padded chip (pending row).
- **Where `signoff` cannot serve the chip** (rows starting with `tool:` in `signoff/pending`, each with the own or
  other check that stands in). Its gate-level model of the kit's analog pad, used for the two reserved pads, is a
  wire assigned to itself, so the flattened final netlist does not build in Verilator: gatesim on the final netlist,
  power and IR cannot run (the final netlist is proved equal to the synthesised one, which passes every bench run;
  the own scan shift simulation runs on the final netlist; the own IR script gives the drop, an estimate). Its rtl
  check reports 1,319 registers as differing where synthesis merged equal registers and removed constant ones; a
  register cone evaluated over 3,000 random states matches the RTL from reset. Its extraction gives one spare tie
  net in two pieces though the routing check finds no open, also after the net was routed again.
- **Scan-in paths into the partitions.** The own flat timing finds func and mbist setup misses of -1.640 ns at slow
  and -0.246 ns at fast on the paths from the if_data pads through each partition's scan_in pin to its first scan
  flop, held to the 10 ns crossing bound that ignores clock latency. Sign-off times the same paths against the
  partition's view, whose setup at the pin includes the partition's clock insertion, and passes them. The chip gives
  a scan gate to its own flops' pad inputs only; one in front of each partition's scan_in pin would let case
  analysis cut these paths in the functional modes. The flat run reads the flow's nominal SPEF at both corners.
- **Scan-in paths.** The pads that carry the chains' inputs also feed the interface registers. Each scan flop input
  that they reach gets a gate on scan_en when the chains are stitched (13 gates in R15), so that case analysis cuts
  in each mode the pad path that the mode never captures, without a timing exception. On R15 and R16 sign-off finds
  these paths met in every mode (R13: -0.71 ns in func at typical and -13.14 ns in shift).
- **Size.** The chip level's own logic is 42,808 cells in the synthesised netlist (buffers and ties aside) against the locked bar of
  37,500 (1.5 times the planned 25,000), and each decoder 13,623 against a plan of 7,300. The estimates of the plan
  were low; the first synthesis (R02) and the cuts that followed are recorded.
- **Utilisation.** The routed R13 chip filled 54.4% of its 2,720 µm core, above the target. The core is now 2,750 µm
  (specification, section 10.1): R15 fills 51.7% placed and 53.4% final, and every floorplan, pad, keep-out and
  spare target of R16's final database passes (41 of 41).
- **On-air bit interleaving.** The chip deinterleaves bits with the forward permutation (specification, section
  4.3). A DRM-conformant gather needs the inverse permutation, whose tables (about 200 kbit) do not fit beside the
  six frame regions; its generator is not built.
- **Weaknesses found and not yet answered.** The bench's scan-pin check now flushes the decoders' chains first and
  so no longer sees output data leaking through the scan multiplexer; four partition mutants survive whose effect
  cannot reach the chip's pins (a stalled memory access repeating itself, the output gate's restart term while no
  word is valid, and the BIST engine's settle and drain counts, hidden behind the longer bank BIST); the chip's IR
  figures of the project's script rest on RTL activity, which gives about twice the partition power that sign-off
  measures on the netlist, so they are marked as estimates; the keep-out's black-box view has no supply pins; the
  flow still reruns a stage by dates, which are now restored by content from the build folder's record, but a
  change to any flow script still starts a level again from its floorplan; the fill pieces sit 0.42 µm from signal
  wires and add coupling that sign-off's extraction (without fill) does not see; the Metal4 fill stays at the
  squares' density, 34.6% on the partition against the 35% of M4.j (on the chip the kit's density deck passes, with
  Metal4 at 45.7% over R15's die); the own IR script's thin
  links between overlapping cell pin shapes give a local spot in the partition; a spare prefix is written in several
  files; the head of one chip chain sits far from its pad. Since R16: the route stage's own ECO and repairs time nominal
  wire capacitance, so they miss what sign-off's corners find and the repair stage has to follow; the repair's
  incremental global route still detours long nets, and only the route stage's guides given back keep their wires
  short; the new pad straps were drawn into R15's routed database by the repair stage, and a chip built from the
  changed floorplan has not been run; the IR drop through the narrower pad straps has not been measured by sign-off
  (its IR check cannot run) and only by the own script where the record says so.

## RTL freeze

The RTL is frozen at commit a538d46. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. One has been made since: 2076851 moves two declarations in the level reader ahead of their
first use, which the four-state reset check's Yosys read reported as an error; no logic changed.

## Sizing

The first synthesis counted the cells below (yosys, slow corner; R02 and later runs). `ACS_UNITS` stays at 32. With
16 units a decoder would be smaller, but it would take four cycles a trellis step, so the workload's level 2 would
need about 27,300 cycles against the locked latency goal of 16,000 and 4,000 millicycles a step against 2,222,
which are stated for 32 units.

| Level | Cells |
|---|---|
| One decoder partition (cdec_viterbi) | 10,797 (2,489 flops) yosys generic; 13,623 in the flow (R10) |
| Chip level's own logic | about 31,500 (yosys generic); 42,866 in the flow, buffers and ties aside (sign-off size check) |
| All levels | 63,859 (yosys generic) |
