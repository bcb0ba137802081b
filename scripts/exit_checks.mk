# ============================================================================
# exit_checks.mk : memory BIST and gate-level power of the final netlist
# ============================================================================

EXIT_CHECKS        ?= $(BUILD)/exit_checks
EXIT_CHIP_RUN      ?= $(or $(CHIP_RUN),$(BUILD)/gemshorn_cdec)
EXIT_PARTITION_RUN ?= $(BUILD)/cdec_viterbi
EXIT_THREADS       ?= 3

# The final netlist decodes the bench convention of the revision that built
# it; the gate-level runs take bench, case files and RTL from this one.
GATE_POWER_REVISION ?= HEAD

.PHONY: mbist-gate mbist-gate-fault gate-power gate-power-faults exit-checks

# ----------------------------------------------------------------------------
# Memory BIST of all nine macros
# ----------------------------------------------------------------------------

mbist_gate = scripts/mbist_gate.py --netlist $(EXIT_CHIP_RUN)/6_final.v \
  --partition $(EXIT_PARTITION_RUN)/6_final.v --work $(EXIT_CHECKS)/$(1) $(2)

mbist-gate:
	$(call mbist_gate,mbist_gate)

# Bit 42 of word 517 of bank 3 stuck at 1: the bank engine and the chip's
# mbist_fail must report it.
mbist-gate-fault:
	scripts/expect_failure.sh <(printf '%s\n' "mbist_fail 1" "engine u_core.u_bank_mbist: done 1, fail 1") \
	  $(call mbist_gate,mbist_gate_fault,--stuck 'banks[3]:517:42:1')
	scripts/expect_failure.sh <(printf '%s\n' "no file") \
	  scripts/mbist_gate.py --netlist $(EXIT_CHECKS)/missing.v --partition $(EXIT_PARTITION_RUN)/6_final.v \
	  --work $(EXIT_CHECKS)/mbist_gate_missing

# ----------------------------------------------------------------------------
# Gate-level activity, power and IR drop
# ----------------------------------------------------------------------------

gate_power = scripts/gate_power.py --chip-run $(EXIT_CHIP_RUN) --partition-run $(EXIT_PARTITION_RUN) \
  --revision $(GATE_POWER_REVISION) --threads $(EXIT_THREADS)

gate-power:
	$(gate_power) --out $(EXIT_CHECKS)/gate_power

# Faults on the activity and parasitics of the last gate-power run: the
# partition's SPEF read with the chip, the activity of a decoder copy read
# as the chip's, which covers none of its nets, and a missing SPEF.
GATE_POWER_IR = IR_LEVEL=gemshorn_cdec IR_SHARE_PCT=1.5 IR_ODB=$(EXIT_CHIP_RUN)/6_final.odb \
  IR_SDC=$(EXIT_CHIP_RUN)/6_final.sdc IR_RUNS=workload=$(EXIT_CHECKS)/gate_power/gate/workload \
  IR_SOURCES="$(IR_PADS)" IR_COPY_POWER=$(EXIT_CHECKS)/gate_power/ir_gate/cdec_viterbi/copy_power.txt

gate-power-faults:
	$(GATE_POWER_IR) IR_OUT=$(EXIT_CHECKS)/faults/spef IR_SPEF=$(EXIT_PARTITION_RUN)/6_final.spef \
	  IR_SCOPES=power_activity_tb/bench/dut \
	  scripts/expect_failure.sh <(printf '%s\n' "the SPEF leaves") openroad -no_splash -exit scripts/ir_drop.tcl
	$(GATE_POWER_IR) IR_OUT=$(EXIT_CHECKS)/faults/cover IR_SPEF=$(EXIT_CHIP_RUN)/6_final.spef \
	  IR_SCOPES=power_activity_tb/bench/dut/u_core.u_viterbi_0 IR_MIN_ANNOTATED_PCT=95 \
	  scripts/expect_failure.sh <(printf '%s\n' "covers") openroad -no_splash -exit scripts/ir_drop.tcl
	scripts/expect_failure.sh <(printf '%s\n' "no file") \
	  $(gate_power) --chip-spef $(EXIT_CHECKS)/missing.spef --out $(EXIT_CHECKS)/faults/missing

exit-checks: mbist-gate gate-power
