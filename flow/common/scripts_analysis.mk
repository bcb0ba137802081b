# ============================================================================
# scripts_analysis.mk : IR drop, reset X check and flat timing
# ============================================================================

ANALYSIS         = $(BUILD)/analysis
ANALYSIS_THREADS ?= 3
VITERBI_RUN      = $(BUILD)/cdec_viterbi
CHIP_RUN         ?= $(BUILD)/gemshorn_cdec
CHIP_STAGE       ?= 6_final
BENCH_CORE       = power_activity_tb/bench/dut/u_core
VITERBI_COPIES   = u_core.u_viterbi_0 u_core.u_viterbi_1 u_core.u_viterbi_2

.PHONY: power-activity ir-drop reset-xcheck flat-timing analysis analysis-faults

# ----------------------------------------------------------------------------
# Static IR drop at 1.25 times the larger bench power
# ----------------------------------------------------------------------------

power-activity:
	scripts/power_activity.sh $(ANALYSIS)/activity $(ANALYSIS_THREADS)

# The pad feed points are those of the chip's sign-off configuration.
IR_PADS = $(shell python3 -c 'import tomllib; power = tomllib.load(open("signoff/gemshorn_cdec.toml", "rb"))["power"]["sources"]; print(" ".join(f"{net} {layer} {x} {y}" for net, points in power.items() for layer, x, y in points))')
IR_RUNS = workload=$(ANALYSIS)/activity/workload lowrate=$(ANALYSIS)/activity/lowrate

# Partition first: the chip takes each copy's power from its run. Both
# levels run, and the target fails if either misses. RTL activity gives an
# estimate before a netlist exists; the limit is judged on the final
# netlist's activity (gate-power, scripts/exit_checks.mk).
ir-drop: power-activity
	status=0; \
	IR_LEVEL=cdec_viterbi IR_OUT=$(ANALYSIS)/ir/cdec_viterbi IR_SHARE_PCT=0.5 \
	  IR_ODB=$(VITERBI_RUN)/6_final.odb IR_SPEF=$(VITERBI_RUN)/6_final.spef IR_SDC=$(VITERBI_RUN)/6_final.sdc \
	  IR_RUNS="$(IR_RUNS)" IR_SCOPES="$(BENCH_CORE)/u_viterbi_0 $(BENCH_CORE)/u_viterbi_1 $(BENCH_CORE)/u_viterbi_2" \
	  openroad -no_splash -exit scripts/ir_drop.tcl || status=1; \
	IR_LEVEL=gemshorn_cdec IR_OUT=$(ANALYSIS)/ir/gemshorn_cdec IR_SHARE_PCT=1.5 \
	  IR_ODB=$(CHIP_RUN)/$(CHIP_STAGE).odb IR_SPEF=$(CHIP_RUN)/$(CHIP_STAGE).spef IR_SDC=$(CHIP_RUN)/$(CHIP_STAGE).sdc \
	  IR_RUNS="$(IR_RUNS)" IR_SCOPES=power_activity_tb/bench/dut IR_SOURCES="$(IR_PADS)" \
	  IR_COPY_POWER=$(ANALYSIS)/ir/cdec_viterbi/copy_power.txt \
	  openroad -no_splash -exit scripts/ir_drop.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

reset-xcheck:
	python3 scripts/reset_xcheck.py $(ANALYSIS)/xcheck

# ----------------------------------------------------------------------------
# Flat timing of the chip with the partition's netlist and SPEF in each copy
# ----------------------------------------------------------------------------

FLAT_SPEFS = top=$(CHIP_RUN)/$(CHIP_STAGE).spef $(foreach copy,$(VITERBI_COPIES),$(copy)=$(VITERBI_RUN)/6_final.spef)

# Each level's netlist is written again with its antenna diodes, which its
# SPEF connects (scripts/timing_netlist.tcl).
FLAT_NETLIST_DIR = $(ANALYSIS)/flat/netlists

flat-timing:
	mkdir -p $(FLAT_NETLIST_DIR)
	TIMING_ODB=$(CHIP_RUN)/$(CHIP_STAGE).odb TIMING_NETLIST=$(FLAT_NETLIST_DIR)/gemshorn_cdec.v \
	  openroad -no_splash -exit scripts/timing_netlist.tcl
	TIMING_ODB=$(VITERBI_RUN)/6_final.odb TIMING_NETLIST=$(FLAT_NETLIST_DIR)/cdec_viterbi.v \
	  openroad -no_splash -exit scripts/timing_netlist.tcl
	FLAT_TOP=gemshorn_cdec FLAT_NETLISTS="$(FLAT_NETLIST_DIR)/gemshorn_cdec.v $(FLAT_NETLIST_DIR)/cdec_viterbi.v" \
	  FLAT_SPEFS="$(FLAT_SPEFS)" FLAT_PROPAGATED=1 \
	  scripts/flat_timing.sh signoff/gemshorn_cdec.toml $(ANALYSIS)/flat $(ANALYSIS_THREADS)

analysis: gate-power reset-xcheck flat-timing

# ----------------------------------------------------------------------------
# Each check on a bad input, which it must fail
# ----------------------------------------------------------------------------

# Reset check: a FIFO write pointer without its reset. Flat timing: a
# partition SPEF with a third of its nets cut out. IR drop: a chip database
# with one VDD pad feed point missing, on the activity of the last
# gate-power run.
analysis-faults:
	scripts/expect_failure.sh tests/cases/reset_xcheck_fault.expected \
	  python3 scripts/reset_xcheck.py $(ANALYSIS)/xcheck_fault --fault
	mkdir -p $(ANALYSIS)/faults
	awk '/^\*D_NET/ { net++; skip = (net % 3 == 1) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(VITERBI_RUN)/6_final.spef > $(ANALYSIS)/faults/cut.spef
	FLAT_TOP=cdec_viterbi FLAT_NETLISTS=$(VITERBI_RUN)/6_final.v FLAT_SPEFS=top=$(ANALYSIS)/faults/cut.spef \
	  FLAT_PROPAGATED=1 scripts/expect_failure.sh tests/cases/flat_timing_fault.expected \
	  scripts/flat_timing.sh signoff/cdec_viterbi.toml $(ANALYSIS)/faults/flat $(ANALYSIS_THREADS)
	$(GATE_POWER_IR) IR_OUT=$(ANALYSIS)/faults/ir IR_SPEF=$(EXIT_CHIP_RUN)/6_final.spef \
	  IR_SCOPES=power_activity_tb/bench/dut IR_SOURCES="$(wordlist 5,48,$(IR_PADS))" \
	  scripts/expect_failure.sh tests/cases/ir_drop_fault.expected \
	  openroad -no_splash -exit scripts/ir_drop.tcl
