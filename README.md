# Gemshorn-CDEC

Gemshorn-CDEC is a DRM30 channel decoder chip for the main service channel (MSC) and the service description channel
(SDC), in IHP SG13G2 at 100 MHz. It takes equalised soft cells from the receiver's OFDM front end, removes the cell
interleaving, demaps each 64-QAM, 16-QAM or QPSK level, removes each level's bit interleaving as the DRM system
specification defines it (coded bit j at channel bit Π⁻¹(j), computed by two inverse address blocks), runs three
punctured Viterbi decoders of the 64-state rate-1/4 mother code, and returns tagged decoded bytes. Nine SRAM macros
(six 1024x64 interleaver banks and three 512x32 traceback memories) and a 64-pad ring sit in a square die of
3,790 µm (14.36 mm²). **The design is not signed off.** The decoder partition is signed off (`SIGNOFF PASS`, run
R17, with the flow's corners at sign-off's wire capacitance). The chip's RTL changed in this release to decode
standard DRM bit interleaving, which grew its own logic from 42,808 to 83,314 cells and its core from 2,750 to
3,050 µm. The rebuilt chip (R17c, built again as R18 and R19 on new machines with the same figures) meets setup after global
routing with no overflow, and its detailed routing ends with no violation (R19: 7.77 m of wire, setup -0.34 ns and
hold -0.05 ns before the route stage's repair, setup +0.10 ns and hold -0.04 ns after it, flow figures). Its antenna
rounds ended clean, and both passes of the repair stage against sign-off's parasitics left setup +0.094 ns and hold
+0.050 ns with only the output pads' board load over the pin limits (R19, the repair's reading of sign-off's SPEF);
the IR drop from the gate-level workload activity of the first pass's netlist is 1.40% VDD and 1.24% VSS for the
chip's share of 1.5%. The rebuilt chip has not yet been filled, run through `signoff` or given its hand-off views. The last chip with a full sign-off run is R16, built from the earlier RTL (forward gather), whose
figures are kept below where they are the latest of their kind.

![Chip after the second repair pass (run R19, the rebuilt chip's final database before fill, written by make gemshorn_cdec-picture on a copy of it): pad ring, six banks in two columns, three decoder partitions in the south row, the hub band and channels filled with cells and wires, keep-out in the north-east corner; R16's final database of the earlier RTL is runs/r16_chip_final.png](runs/r19_chip_final.png)

## Targets and results

The table gives every target of the specification against its latest measured figure, with the run and commit
that made it; the runs are recorded in [runs/](runs/README.rst). Flow figures are the flow's own (slow corner,
1.08 V, 125 C, 5% OCV, 3% setup uncertainty), not sign-off's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Decoder step rate, workload | at most 2,222 millicycles a step | 2,005 | sign-off bench, deb9640 |
| Decoder step rate, low-rate frames (DRM30 rates) | at most 2,222 | 2,062 (QPSK SDC at 1/4, not a DRM30 rate: 4,040, reported only) | sign-off bench, deb9640 |
| Frame latency, workload | at most 16,000 core cycles | 14,444; 14,444 for the MSC frame after an SDC block that arrives during a decode | sign-off bench, deb9640 |
| Bank conflicts | at most 10% of the decoder rate | 0.4% worst at DRM30 rates (16-QAM SDC) | reader unit bench, 4860691 |
| core_clk 100 MHz, decoder partition | setup and hold met in every mode at every corner | +1.33 ns setup, +0.06 ns hold (sign-off) | R17, 4860691; again R19, a3646c7 |
| core_clk 100 MHz, chip, placed | WNS no worse than -0.5 ns | -1.65 ns (R17c, ideal clocks, nominal wires); R17b -2.90 ns; the first placement of the grown chip read -8.2 ns in the inverse blocks before they were pipelined | R17c 5807e47 |
| core_clk 100 MHz, chip, after the clock tree | met | -2.74 ns (TNS -158.6 ns) on the address take between a reader and its inverse block; after global routing and its repair setup met (0.00 ns), hold -0.07 ns (fast corner) | R17c 5807e47 |
| core_clk 100 MHz, chip, routed | setup and hold met in every mode at every corner | not reached by R17b; R16 (earlier RTL): setup +0.053 ns, hold +0.073 ns, recovery and removal met at sign-off | R16 pass 2, 3d3f97b |
| if_clk 50 MHz, ring_clk 25 MHz, chip | met | +0.54 ns, +8.73 ns after the tree | R12, d0f5d66 |
| Cells, chip level's own | at most 105,000 (70,000 planned) | 83,314 in the flow's synthesis, buffers and ties aside, of which the inverse address blocks about 50,700 (32,604 with them as black boxes; R16, earlier RTL: 42,808) | R17b deb9640 |
| Cells, one decoder | -- | 10,797 (yosys generic), 13,623 in the flow | R02 1a1b6d2, R10 5abfb2e |
| Core utilisation, flat | 54% | 50.8% placed on the 3,050 µm core (own floorplan check, 41 of 41); not yet measured final; R16 (earlier RTL) 53.4% final on 2,750 µm | R18 04572c3, R16 pass 2 |
| Partition utilisation (own target) | at most 78% routed | 76.0% | R17, 4860691 |
| DRC and LVS, decoder partition | clean | 0 DRC markers, LVS pass | R17, 4860691 |
| Static IR drop, decoder partition | 0.4% at workload power | 0.035% VDD at 24.9 mW (sign-off) | R17, 4860691 |
| Static IR drop at 1.25x, own script | 0.5% partition, 1.5% chip, 2% in sum | R16 (earlier RTL) from the final netlist's gate-level workload activity (112.3 mW): chip VDD 0.821%, VSS 0.803%, partition 0.097%, 0.062%, sum 0.919%, 0.866%; from RTL activity (176.6 mW, estimate) chip 1.390%, 1.307%. R19 repair pass 1 netlist (185.2 mW workload, 231.5 mW at 1.25x): chip VDD 1.400%, VSS 1.244%, partition 0.067%, 0.062%, sum 1.467%, 1.306%, pass; from RTL activity (257.5 mW, estimate, not judged) chip 1.750% VDD | R16 3d3f97b; R19 pass 1, f00f64b |
| Spare cells | 2% of instances, every flop within 250 µm | partition 2.08%, 148.1 µm (R17 final); chip 2.11%, 170.9 µm (R16 final, earlier RTL) | R17, R16 pass 2, own floorplan check |
| Mutants caught | 85% of the draw, and of its control mutants | chip 27 of 30, 17 of 20 in control; partition 29 of 30, 19 of 20 | deb9640; R17 |
| Coverage | 90% of lines and branches | chip 99.3% and 98.3%; partition 98.2% and 97.2% | deb9640; R17 |
| Scan chains | 8 chains, one domain each | 2,489 x 3 in the partitions, 1,780 x 3 core_clk, 253 if_clk, 815 ring_clk; shift simulation passes on all 8 chains of the chip's final netlist with the partition's final netlist in each copy | R16 pass 2, 3d3f97b (R15 final too) |
| Flat timing across the hierarchy (own script) | met in every mode and corner | chip on R16 pass 2 with the partition's netlist and SPEF in each copy: hold met everywhere (+0.211 ns slow, +0.029 ns fast), shift setup met; func and mbist setup -1.640 ns slow (TNS -3.857 ns) and -0.246 ns fast on the scan-in paths from the if_data pads to the partitions' first scan flops under the 10 ns crossing bound, which have no scan gate; the spare tie net of the parasitics row is unannotated (fails the run); partition met (R10) | R16 3d3f97b, script at the landing commit |
| Reset, four-state check (own script) | every watched signal known after the release | chip 102 signals, partition 2,504, known 200 core cycles after the release | R16 session, RTL at the landing commit |
| Memory BIST, final netlist (own Icarus run) | all nine macros pass | done 10,251 cycles after mbist_en, no fail, every word of the six banks and three traceback memories marched; a stuck bank bit fails it (R16) | R19 repair pass 2 final netlist, 40a2483; R16 (earlier RTL) |
| Gate-level runs of the partition | every run from random starts | 18 of 18 (the partition's own bench) | R17, 4860691 |
| Chip routing | no overflow, no violation | R19 (R17c's RTL, the same database as R18) global routing 0 overflow (15.9% of resources), setup met and hold -0.07 ns after its repair; detailed routing 0 violations (10,042 s on 14 threads), setup -0.336 ns, hold -0.048 ns, 37 pins over slew or capacitance and 120 nets over the antenna ratio before the route stage's repair, setup +0.104 ns and hold -0.044 ns after its sizing, buffers and diodes (rerouted clean; the antenna round after it was fixed in d30ad49 and was routing at landing); R16 (earlier RTL): 0 overflow, 0 detailed-routing violations | R19 a3646c7, R16 3d3f97b |
| Chip antenna | no violation | sign-off antenna check clean on the final database (R15: 74 nets after detailed routing, 0 after the ECO's diodes and two rounds; R16: one round of 2 diodes in pass 1, none needed in pass 2) | R15 a61741c, R16 3d3f97b |
| Chip GDS, DRC, LVS, full sign-off in every mode | clean | R16 pass 2 (`signoff run --record`, 4,006 s): 22 checks pass, DRC finds no marker on the whole-die GDS with seal ring and fill and fails only on its stale pending row, removed since (R15: 9 Slt.c.TM2 and 84 each of TV2.a and TV2.b at the pad straps), LVS 26 of 26, slack, electrical, clocks, sdc, antenna, grid, macros, equiv, mutants and bench pass; open: size (locked limit), routing top layer (the ports on their bond pads, limit misstated for a padded chip), and gatesim, power, IR, rtl and one net's parasitics, where the command cannot serve the chip (`tool:` rows); the kit's density deck 0 markers | R16 3d3f97b |

## Documents

The specification is in `doc/specification.rst` (function, formats, inverse bit addresses, rates, clocking and
floorplan), the ports, protocols and register text in `doc/interface.rst`, and the review findings with their
covering tests in `doc/design_review.rst`. The integration notes (`doc/integration.rst`) give board timing, the
power-up, ring and test procedures and the assembly rules. The pinout (`doc/pinout.rst`), the ring register map
(`doc/register_map.rst`) and the spare-cell lists (`doc/spare_cells_*.csv`) are generated from the final databases
and the RTL by `scripts/pinout.py`, `scripts/register_map.py` and `scripts/spare_list.py`; they were last generated
from R16 and must be generated again from the rebuilt chip.

## Building and testing

The project needs the installed tools of its machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The project's own scripts
cover only what `signoff` does not measure: scan shift, the four-state reset check, flat timing across the hierarchy,
utilisation, keep-out, spares, pads and IR drop at 1.25 times the workload's power.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, case-file checks, the chip's and the partition's benches, coverage and mutants through `signoff`, the inverse-block unit bench, the partition through placement with its floorplan checks and their planted faults, and `signoff --early` on both levels |
| `make cdec_viterbi-place`, `make gemshorn_cdec-place` | one level through placement (other stages: `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts (hours, outside CI) |
| `make gemshorn_cdec-post-route` | the post-route hook (routing ECO and antenna rounds) again from the database that detailed routing left (`5_2_route_drt.odb`), then the final stage |
| `make gemshorn_cdec-eco` | the repair of the chip's final database against sign-off's parasitics, in two passes, each with its final report and GDS (flow/eco/eco.mk); the second pass's folder holds the chip's final results |
| `make cdec_viterbi-scripts`, `make gemshorn_cdec-scripts` | floorplan, pad, keep-out, spare and chain targets of a level's final database, and the spare-cell list |
| `make scan-shift-LEVEL` | scan shift simulation through every chain of the level's final netlist (Icarus) |
| `make analysis` | the four-state reset check, flat timing of the chip and `make gate-power`; `make ir-drop` gives the IR estimate from RTL activity, before a netlist exists (on R19 pass 1 that estimate, 1.750% VDD, is over the chip's share, so the target fails) |
| `make gemshorn_cdec-gds` | the chip GDS with the kit's seal ring and tiled fill, checked with the kit's density deck |
| `make handoff` | the integrator's views into `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, both levels, keep-out black box) and the list of what it wrote; `make handoff-faults` plants a fault in each generator |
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

- **Chip rebuild with the inverse blocks.** The RTL that decodes standard DRM bit interleaving doubled the chip
  level's logic. The core grew to 3,050 µm and the die to 3,790 µm (specification, section 10.1). The first placement
  (R17) failed by 8.2 ns inside the inverse blocks, whose high-fanout table reads and enables the flow's area
  synthesis left deep; the blocks were pipelined (deb9640) and place alone with +1.4 ns. R17b then failed recovery at
  the decoders' reset pins by 3.43 ns after the clock tree, which the stage's repair does not size; each decoder now
  has a reset synchroniser of its own and the sequencer registers its usable-tables flag (5807e47). R17c meets setup
  after global routing (no overflow, hold -0.07 ns), and R19 (the same chip, built again) routes it clean; the
  repair stage, GDS and sign-off of R19 had not run at its landing (runs/r19_chip.rst). The address take
  between a reader and its inverse block spans the hub in one cycle (-2.74 ns after the tree, repaired after global
  routing) and is the next weak path. The chip has not been repaired, filled or signed off with the new RTL; see
  runs/r17_chip.rst.
- **Chip sign-off results of record** are R16's (earlier RTL, forward gather): slack, electrical, DRC on the whole die
  and LVS passed there. They do not carry over to the rebuilt chip.
- **Where `signoff` cannot serve the chip** (rows starting with `tool:` in `signoff/pending`, each with the own or
  other check that stands in). Its gate-level model of the kit's analog pad, used for the two reserved pads, is a
  wire assigned to itself, so the flattened final netlist does not build in Verilator: gatesim on the final netlist,
  power and IR cannot run. The project's own runs stand in: memory BIST of all nine macros on the final netlist
  (`make mbist-gate`) and the IR drop from the final netlist's gate-level workload activity (`make gate-power`), both
  run on R16. The routing check counts the 34 signal ports on their bond pads, which the kit draws on TopMetal2, as
  signal routing above Metal5; the own check holds every signal wire to Metal1 to Metal5. Its rtl check, run again
  with `patience = 16` (the setting for a large design), completes in minutes and still reports registers that
  synthesis merged or removed as constant; its run on the rebuilt chip is due with the chip's final netlist. Its
  extraction gave one spare tie net of R16 in two pieces though the routing check found no open.
- **Weaknesses found and not yet answered.** QPSK SDC at code rate 1/4, which is not a DRM30 rate, takes 4,040
  millicycles a step on the one-lane block (reported, not required). Three chip mutants and one partition mutant
  survive that were argued, not proved, to change nothing at the pins (the decoders' cycle-counter saturation, the
  traceback write enable, a cell-writer start term, reader 2's level field, an unused builder gap bit and a window
  load flop's reset). The chip bench's reset-release check asserts an exact count of dropped cells, which ties it to
  the synchronisers' depth. The IR estimate from RTL activity is over the chip's share on the rebuilt chip (R19 pass 1, 1.750% VDD against 1.5%), while the netlist's activity gives 1.400%. The gate-level power runs have zero delay and no glitch power; the IR figures rest on the
  project's own script at typical-corner power. The keep-out's supply pins sit at strap ends that must be bridged at
  assembly. The fill pieces sit 0.42 µm from signal wires and add coupling that sign-off's extraction does not see; the
  own IR script's thin links between overlapping cell pin shapes give a local spot in the partition; the flow still
  reruns a stage by dates, restored by content from the build folder's record, and a change to any flow script
  starts a level again from its floorplan; the repair stage's incremental global route still detours long nets.

## RTL freeze

The RTL was frozen at a538d46 and reopened for the standard's bit deinterleaving (review findings R2-1 and DR-14
to DR-19), the scan gate in front of each decoder's scan_in, and the bank read latency of the readers (4860691).
The blocks were pipelined for the placement report of R17 (deb9640), and the decoders' reset and the sequencer's
decode start were registered for the clock-tree report of R17b. The RTL is frozen again at the commit that
carries this section. A later RTL change needs a reason from a report, a review or a failing test, named in its
commit.

## Sizing

The chip level's logic was sized again after the inverse blocks (flow synthesis, slow corner, R17b). `ACS_UNITS`
stays at 32; with 16 units the workload would need about 27,300 cycles against the latency goal of 16,000.

| Level | Cells |
|---|---|
| One decoder partition (cdec_viterbi) | 13,623 in the flow (12,822 buffers and ties aside, sign-off size check), 2,489 flops |
| Chip level's own logic | 83,314 in the flow, buffers and ties aside, 12,872 flops; 32,604 with the inverse blocks as black boxes |
| Inverse blocks placed alone | t0 13: 33,808 cells, 3,850 flops; t0 21: 24,616 cells, 3,495 flops (with placement buffers) |
| Outline | die 3,790 x 3,790 µm (14.36 mm²), core 3,050 µm, keep-out 610 µm |
