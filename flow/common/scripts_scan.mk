# ============================================================================
# scripts_scan.mk : scan shift simulation of a gate-level netlist
# ============================================================================

# SCAN_NETLIST is the level's netlist, the routed one unless given (for the
# chip, from its final run folder, FINAL_RUN_gemshorn_cdec). At the
# chip the decoder's netlist (SCAN_PARTITION) is read beside it, and Icarus
# then takes about ten minutes.
SCAN_PARTITION  ?= $(BUILD)/cdec_viterbi/6_final.v
SCAN_MAX_LENGTH ?= 4096

# SCAN_EXPECT lists the lengths that the flow printed when it stitched the
# chains (for example 0=2489). By default they are read from each level's
# global placement log: the partition's one chain is chain 0 there and
# chains 0 to 2 at the chip.
PARTITION_CHAIN = $(shell sed -n 's/^scan: chain scan_in -> scan_out, \([0-9]*\) flops.*/\1/p' \
  $(BUILD)/cdec_viterbi/logs/3_3_place_gp.log 2>/dev/null)
CHIP_CHAINS     = $(shell sed -n 's/^scan: chain \([0-9]\) *[a-z_]* *\([0-9]*\) flops.*/\1=\2/p' \
  $(BUILD)/gemshorn_cdec/logs/3_3_place_gp.log 2>/dev/null)
SCAN_EXPECT_cdec_viterbi  = 0=$(PARTITION_CHAIN)
SCAN_EXPECT_gemshorn_cdec = 0=$(PARTITION_CHAIN) 1=$(PARTITION_CHAIN) 2=$(PARTITION_CHAIN) $(CHIP_CHAINS)

scan_netlist = $(or $(SCAN_NETLIST),$(or $(FINAL_RUN_$(1)),$(BUILD)/$(1))/6_final.v)
scan_shift   = scripts/scan_shift.py --level $(1) --netlist $(2) --partition $(SCAN_PARTITION) \
  --max-length $(SCAN_MAX_LENGTH) --expect $(or $(SCAN_EXPECT),$(SCAN_EXPECT_$(1))) --work $(BUILD)/scan/$(1)$(3)

# ----------------------------------------------------------------------------
# Flush every chain
# ----------------------------------------------------------------------------

.PHONY: scan-shift-cdec_viterbi scan-shift-gemshorn_cdec
scan-shift-cdec_viterbi scan-shift-gemshorn_cdec: scan-shift-%:
	$(call scan_shift,$*,$(call scan_netlist,$*))

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# A copy with one scan link tied low must fail on a chain.
.PHONY: scan-shift-cdec_viterbi-fault scan-shift-gemshorn_cdec-fault
scan-shift-cdec_viterbi-fault scan-shift-gemshorn_cdec-fault: scan-shift-%-fault:
	mkdir -p $(BUILD)/scan/$*_fault
	scripts/scan_cut_link.py $(SCAN_CUT_ARGS) $(call scan_netlist,$*) $(BUILD)/scan/$*_fault/cut.v
	scripts/expect_failure.sh tests/scan/cut_link.expected \
	  $(call scan_shift,$*,$(BUILD)/scan/$*_fault/cut.v,_fault)
