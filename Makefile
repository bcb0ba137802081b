# ============================================================================
# Makefile : Gemshorn-CDEC flow, checks and sign-off
# ============================================================================

SHELL := /bin/bash

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

# Dates of unchanged files back from the build folder's record, so that a
# new checkout does not run every stage again
$(shell python3 scripts/restore_dates.py build/input_dates.txt)

include flow/common/orfs.mk

SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF        = signoff run -j $(SIGNOFF_CORES)

LEVELS = cdec_viterbi gemshorn_cdec
STAGES = synth floorplan place cts route final

# ----------------------------------------------------------------------------
# Decoder partition
# ----------------------------------------------------------------------------

$(eval $(call level_stages,cdec_viterbi))

# Timing views, one session a corner, and the abstract LEF, in
# build/cdec_viterbi/views with the GDS.
.PHONY: cdec_viterbi-views
cdec_viterbi-views: cdec_viterbi-final
	for corner in fast typ slow; do \
	  $(call orfs,cdec_viterbi,run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl VIEW_CORNER=$$corner) || exit 1; \
	done
	cp $(BUILD)/cdec_viterbi/6_final.gds $(BUILD)/cdec_viterbi/views/cdec_viterbi.gds

VITERBI_PLACED = $(BUILD)/cdec_viterbi/3_place.odb

# Worst paths of one stage, slow corner for setup and fast for hold, in
# build/cdec_viterbi/logs/paths_STAGE.log.
PATHS_STAGE ?= 3_place
.PHONY: cdec_viterbi-paths
cdec_viterbi-paths:
	$(call orfs,cdec_viterbi,run RUN_SCRIPT=$(CURDIR)/flow/common/worst_paths.tcl PATHS_STAGE=$(PATHS_STAGE) \
	  RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE))

# Constraints of every mode against the placed partition.
.PHONY: cdec_viterbi-early
cdec_viterbi-early:
	$(SIGNOFF) signoff/cdec_viterbi.toml --early $(VITERBI_PLACED)

# Macro legality and supplies of the placed partition.
.PHONY: cdec_viterbi-placed
cdec_viterbi-placed:
	$(SIGNOFF) signoff/cdec_viterbi.toml --only placement,macros,grid -D stage=3_place \
	  --out $(BUILD)/signoff/cdec_viterbi.placed

# Floorplan and scan targets of the placed partition; a miss listed in
# signoff/pending as floorplan/cdec_viterbi/ITEM stays open. Then the same
# check on a copy with planted faults, which must fail on exactly those.
.PHONY: cdec_viterbi-check
cdec_viterbi-check:
	$(call orfs,cdec_viterbi,print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-CORNERS) \
	  > $(BUILD)/cdec_viterbi/flow_settings.txt
	openroad -python -no_splash scripts/check_floorplan.py flow/cdec_viterbi/floorplan_targets.toml \
	  $(VITERBI_PLACED) $(BUILD)/cdec_viterbi/flow_settings.txt signoff/pending

# The same targets on the routed partition, where wires are held to the
# routing layers too.
.PHONY: cdec_viterbi-scripts
cdec_viterbi-scripts:
	$(call orfs,cdec_viterbi,print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-CORNERS) \
	  > $(BUILD)/cdec_viterbi/flow_settings.txt
	openroad -python -no_splash scripts/check_floorplan.py flow/cdec_viterbi/floorplan_targets.toml \
	  $(BUILD)/cdec_viterbi/6_final.odb $(BUILD)/cdec_viterbi/flow_settings.txt signoff/pending

.PHONY: cdec_viterbi-check-faults
cdec_viterbi-check-faults:
	GOOD_ODB=$(VITERBI_PLACED) FAULTED_ODB=$(BUILD)/cdec_viterbi/faulted.odb \
	  openroad -no_splash -exit tests/cases/floorplan_faults.tcl
	scripts/expect_failure.sh tests/cases/floorplan_faults.expected \
	  openroad -python -no_splash scripts/check_floorplan.py flow/cdec_viterbi/floorplan_targets.toml \
	  $(BUILD)/cdec_viterbi/faulted.odb tests/cases/floorplan_faults_settings.txt

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

-include flow/gemshorn_cdec/rules.mk

# Repair of the chip's final database against sign-off's parasitics. Its
# folder holds the chip's final results, which the GDS assembly, the own
# checks and sign-off read.
include flow/eco/eco.mk
CHIP_RUN              := $(CHIP_ECO_PASS2)
CHIP_FINAL            := $(CHIP_RUN)/6_final.odb
FINAL_RUN_gemshorn_cdec := $(CHIP_RUN)

# The project's own checks: floorplan and spares, scan shift, analysis and
# GDS assembly
include $(wildcard flow/common/scripts_*.mk)

# Views, pinout, register map and spare lists for chip integration
include scripts/handoff.mk

# Memory BIST and gate-level power of the final netlist
include scripts/exit_checks.mk

# Stand-in for sign-off's rtl check of the chip (signoff/pending,
# gemshorn_cdec:rtl). That check passes on the chip's clock-tree database
# (4_cts) and fails on the global-routed one (R22, runs/r22_clean.rst
# section 4) as on R16's and R19's final ones, so the final netlist is tied to the
# RTL in two proved steps: the rtl check on 4_cts (clock-tree netlist equal
# to the RTL) and the equiv check on 4_cts and on the final database (each
# equal to the synthesised netlist). check_passed.py reads each report,
# since a run with --only exits 0 where a check on a pending row fails.
RTL_STANDIN_RUN ?= $(BUILD)/gemshorn_cdec
RTL_STANDIN_STAGE ?= 4_cts
RTL_STANDIN_OUT ?= $(BUILD)/signoff/gemshorn_cdec.rtl_standin
RTL_STANDIN_FINAL_RUN ?= $(CHIP_RUN)
.PHONY: rtl-stand-in rtl-stand-in-fault
rtl-stand-in:
	$(SIGNOFF) signoff/gemshorn_cdec.toml --only rtl,equiv -D run=$(RTL_STANDIN_RUN) -D stage=$(RTL_STANDIN_STAGE) \
	  --out $(RTL_STANDIN_OUT)
	python3 scripts/check_passed.py $(RTL_STANDIN_OUT)/report.json rtl equiv
	$(SIGNOFF) signoff/gemshorn_cdec.toml --only equiv -D run=$(RTL_STANDIN_FINAL_RUN) --out $(RTL_STANDIN_OUT)_final
	python3 scripts/check_passed.py $(RTL_STANDIN_OUT)_final/report.json equiv

# The same on the global-routed database, where the rtl check fails: the
# stand-in must fail there.
rtl-stand-in-fault:
	scripts/expect_failure.sh <(printf '%s\n' "rtl") $(MAKE) --no-print-directory rtl-stand-in \
	  RTL_STANDIN_STAGE=5_1_grt RTL_STANDIN_OUT=$(BUILD)/signoff/gemshorn_cdec.rtl_standin_fault

# ----------------------------------------------------------------------------
# Every level, one stage
# ----------------------------------------------------------------------------

.PHONY: $(STAGES)
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# What CI runs on every landing.
.PHONY: test
test:
	NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/run_checks.sh

# Every level rebuilt from nothing and signed off, partition first, with the
# project's own scripts on each final database. This takes hours and runs
# outside CI. SIGNOFF_RESUME=1 continues a run that a session's end cut,
# on the same commit and build folder (scripts/run_signoff.sh).
SIGNOFF_RESUME ?= 0
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) SIGNOFF_RESUME=$(SIGNOFF_RESUME) scripts/run_signoff.sh
