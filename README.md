# Gemshorn-CDEC

Gemshorn-CDEC is a DRM30 channel decoder chip for the main service channel (MSC) and the service description channel
(SDC), in IHP SG13G2 at 100 MHz. It takes equalised soft cells from the receiver's OFDM front end, removes the cell
and bit interleaving, demaps each 64-QAM, 16-QAM or QPSK level, runs three punctured Viterbi decoders of the 64-state
rate-1/4 mother code, and returns tagged decoded bytes. Nine SRAM macros (six 1024x64 interleaver banks and three
512x32 traceback memories) and a 64-pad ring sit in a square die. **The design is not signed off.** The decoder
partition is signed off on its own (`SIGNOFF PASS`, run R10). The chip now routes: with its own global-routing
capacities it ends global routing with no overflow and detailed routing with no violation (R13), and its final stage
has written the routed database, netlist and SPEF. Two nets still break the antenna rule after three antenna rounds.
The chip's GDS with seal ring and fill and its full sign-off run are not done yet; see the run record and the open
items.

![Chip after detailed routing (run R13): pad ring, six banks in two columns, three decoder partitions in the south row, the hub band and channels filled with cells and wires, keep-out in the north-east corner](runs/r13_chip_route.png)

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
| core_clk 100 MHz, chip, placed | WNS no worse than -0.5 ns | -0.44 ns on the 2,400 µm core (R08); -0.66 ns on 3 reset endpoints on the final floorplan (R12) | R08 a538d46, R12 d0f5d66 |
| core_clk 100 MHz, chip, after the clock tree | met | +0.07 ns (flow, placement parasitics) | R12, d0f5d66 |
| core_clk 100 MHz, chip, routed (sign-off slack, partial run) | setup and hold met in every mode at every corner | hold met everywhere; setup func/mbist slow -2.49 ns (48 endpoints, -52.86 ns), recovery -0.69 ns (36 endpoints), scan-in paths from if_data -0.71 ns (typ) and -0.21 ns (fast), shift -13.14 ns on if_data pads that also feed if_clk registers | R13 final database, `signoff --only routing,antenna,slack,parasitics` at 1a4f2c9 |
| if_clk 50 MHz, ring_clk 25 MHz, chip | met | +0.54 ns, +8.73 ns after the tree | R12, d0f5d66 |
| Cells, chip level's own | at most 37,500 (25,000 planned) | 42,866, buffers and ties aside (sign-off size check: fail) | probe on R11, 5b0fe61 |
| Cells, one decoder | -- | 10,797 (yosys generic), 13,623 in the flow | R02 1a1b6d2, R10 5abfb2e |
| Core utilisation, flat | 54% | 52.7% placed on the 2,720 µm core (66.9% on the 2,400 µm core of R07) | R12 d0f5d66, own floorplan check |
| Partition utilisation (own target) | at most 78% routed | 75.6% | R10, 5abfb2e |
| DRC and LVS, decoder partition | clean | 0 DRC markers, LVS pass | R10, 5abfb2e |
| Static IR drop, decoder partition | 0.4% at workload power | passes sign-off's check | R10, 5abfb2e |
| Static IR drop at 1.25x, own script | 0.5% partition, 1.5% chip | partition VDD 1.08% (one local spot; average 0.16 mV), VSS 0.15%, at RTL-activity power about 3.5 times sign-off's (estimate, pending); chip 0.73% on a placed database (estimate) | R10 database (5abfb2e); chip from R07 (f6fd992) |
| Spare cells | 2% of instances, every flop within 250 µm | partition 2.10%, 149.4 µm (final); chip 2.07%, 197.3 µm (placed) | R10 5abfb2e, R12 d0f5d66 |
| Mutants caught | 26 of 30, 14 of 20 in control | chip 26 of 30, 18 of 20; partition 26 of 30 | CI, 264e9b3; R10, 5abfb2e |
| Coverage | 90% of lines and branches | 99.1% and 98.0% | CI, 264e9b3 |
| Scan chains | 8 chains, one domain each | 2,489 x 3 in the partitions, 1,780 x 3 core_clk, 253 if_clk, 815 ring_clk; shift simulation passes on all 8 chains of the chip after its tree (R12 netlist with the partition's final netlist in each copy) | R10 5abfb2e, R12 d0f5d66 |
| Flat timing across the hierarchy (own script) | met in every mode and corner | partition: met in func, shift and mbist at slow and fast, worst setup +1.226 ns (slow), worst hold +0.044 ns (fast), flow SPEF; chip: not run (no final netlist and SPEF yet) | R10 database, script at 22f28d5 |
| Gate-level runs of the partition | every run from random starts | 24 of 24 | R10, 5abfb2e |
| Chip routing | no overflow, no violation | global routing 0 overflowed tracks (13.1% of resources); detailed routing 0 violations after 15 iterations and after each of three antenna rounds (router's count); 2 nets over the antenna rule after the third round | R13, 8134914 |
| Chip antenna | no violation | 2 nets over the ratio on Metal3 (282 and 332, at most 200) after three rounds | R13, sign-off antenna check |
| Chip GDS, DRC, LVS, full sign-off in every mode | clean | not reached in R13 | R13 |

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
| `make cdec_viterbi-scripts`, `make gemshorn_cdec-scripts` | floorplan, pad, keep-out, spare and chain targets of a level's final database, and the spare-cell list |
| `make scan-shift-LEVEL` | scan shift simulation through every chain of the level's final netlist (Icarus) |
| `make analysis` | static IR drop at 1.25 times the larger bench power, the four-state reset check and flat timing of the chip |
| `make gemshorn_cdec-gds` | the chip GDS with the kit's seal ring and tiled fill, checked with the kit's density deck |
| `python3 model/test_model.py` | the reference model's tests |
| `python3 tests/gen_cases.py --check` | the bench's case files against a fresh generation from the model |

`build/` holds every result; it may be a link to a cache folder.

## Open items

The design is not signed off, and the items below are open. Misses of a level that has a sign-off run stand in
`signoff/pending`; the partition has none left.

- **Chip routing and sign-off.** The chip's global routing overflowed on three floorplans (R09, R11, R12) because
  the partition's layer setting, which keeps 65% of Metal2 and 50% of Metal3 back for pin access in its 75% full
  rows, left the channel between the bank columns 12 vertical tracks per routing cell. With the chip's own setting
  (35/30/10/10% on Metal2 to Metal5) R13 routes with no overflow and no detailed-routing violation. The antenna
  rounds after routing each take the row fill out of the whole chip and route again, which costs 31 to 65 minutes a
  round on the chip against about 8 on the partition; after three rounds two nets still break the antenna rule. On the
  final database sign-off's slack check (partial run) finds hold met everywhere and setup missed in func and mbist
  (-2.49 ns at the slow corner, 48 endpoints, and recovery -0.69 ns on 36 bank read flops behind the core reset
  synchroniser), besides the scan-in paths below. See runs/r13_chip_route.rst. A scripted timing
  ECO on the routed database was written and tried on the partition, where its routing step stopped on wires left
  non-orthogonal by moved cells; it is not in the flow yet.
- **Scan-in paths in the functional modes.** After global routing (R13) the worst setup path of the flow is -1.99 ns,
  from an if_data pad to the scan input of a chip chain's head, held to the 10 ns if_clk crossing bound of which the
  9 ns input delay leaves 1 ns. Functional modes hold scan_en low, but the kit's scan flop gives its scan input's setup
  check no condition. A 20 ns bound on these paths was tried and reverted, since the locked limits allow at most
  10 ns; the fix has to be in the scan-in structure.
- **Size.** The chip level's own logic is 42,866 cells in the flow (buffers and ties aside) against the locked bar of
  37,500 (1.5 times the planned 25,000), and each decoder 13,623 against a plan of 7,300. The estimates of the plan
  were low; the first synthesis (R02) and the cuts that followed are recorded.
- **Utilisation.** The placed chip filled 66.9% of the 2,400 µm core. The core was grown to 2,720 µm for 54%
  (specification, section 10.1), and the placed chip now fills 52.7%; the figure on a routed chip is not yet
  measured. Every other floorplan, pad, keep-out and spare target of the placed chip passes (41 of 41).
- **Fill density.** On a test chip streamed from a placed database, the tiled fill left Activ (33.4%), GatPoly
  (10.3%) and Metal2 (29.0%) below their minimums. Decap in every free row should add Activ and GatPoly; this is
  unmeasured until the chip routes.
- **On-air bit interleaving.** The chip deinterleaves bits with the forward permutation (specification, section
  4.3). A DRM-conformant gather needs the inverse permutation, whose tables (about 200 kbit) do not fit beside the
  six frame regions; its generator is not built.
- **Weaknesses found and not yet answered.** The bench's scan-pin check now flushes the decoders' chains first and
  so no longer sees output data leaking through the scan multiplexer; four partition mutants survive whose effect
  cannot reach the chip's pins (a stalled memory access repeating itself, the output gate's restart term while no
  word is valid, and the BIST engine's settle and drain counts, hidden behind the longer bank BIST); the chip's IR
  figures of the project's script rest on RTL activity, which gives about twice the partition power that sign-off
  measures on the netlist, so they are marked as estimates; the keep-out's black-box view has no supply pins; the
  flow reruns a stage by file dates, not content.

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
