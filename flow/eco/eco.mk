# ============================================================================
# eco.mk : repair of the chip's final database against sign-off's parasitics
# ============================================================================

# The chip's routed final database is repaired in a folder of its own
# (flow/eco/signoff_eco.tcl), from which ORFS's final report and GDS steps
# run again. The scripts live outside flow/gemshorn_cdec and flow/common,
# so that a change here does not start the chip again from its floorplan.
# A second pass repairs the first pass's result against sign-off's
# parasitics of its new wires, without margins; it changes nothing where
# nothing fails. One pass is selected by CHIP_ECO (its folder), ECO_SOURCE
# (the folder of its input), CHIP_ECO_SPEF and the margins.

CHIP_ECO_PASS1  = $(BUILD)/gemshorn_cdec_eco
CHIP_ECO_PASS2  = $(BUILD)/gemshorn_cdec_eco2
CHIP_ECO        ?= $(CHIP_ECO_PASS1)
CHIP_ECO_SPEF   ?= $(BUILD)/signoff/gemshorn_cdec.eco_in/parasitics
ECO_HOLD_MARGIN ?= 0.05
# Nets to route again besides the repaired ones, by name. R16 routed the
# spare tie net that extraction gives in two pieces (spare_16_tielo_0_out)
# again, and it still came out in two pieces.
ECO_REROUTE_NETS ?=
ECO_ARGS = ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" ECO_SPEF_slow=$(CHIP_ECO_SPEF)/slow_1p08V_125C.spef \
  ECO_SPEF_fast=$(CHIP_ECO_SPEF)/fast_1p32V_m40C.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: gemshorn_cdec-eco gemshorn_cdec-eco-input gemshorn_cdec-eco-report gemshorn_cdec-eco-final

# Sign-off's extraction of the final database, one file a corner. A
# further pass takes another run folder as ECO_SOURCE.
ECO_SOURCE ?= $(BUILD)/gemshorn_cdec
# The check's verdict on the input is not the point here, and a pending
# row can turn a clean input into a failure, so only the files are needed.
gemshorn_cdec-eco-input:
	$(SIGNOFF) signoff/gemshorn_cdec.toml --only parasitics -D run=$(ECO_SOURCE) \
	  --out $(CHIP_ECO_SPEF:/parasitics=) || true
	test -s $(CHIP_ECO_SPEF)/slow_1p08V_125C.spef && test -s $(CHIP_ECO_SPEF)/fast_1p32V_m40C.spef
	mkdir -p $(CHIP_ECO)
	cp $(ECO_SOURCE)/6_final.odb $(CHIP_ECO)/6_eco_in.odb
	cp $(ECO_SOURCE)/6_final.sdc $(CHIP_ECO)/6_eco_in.sdc

gemshorn_cdec-eco-report:
	$(call orfs_at,gemshorn_cdec,$(CHIP_ECO),run RUN_SCRIPT=$(CURDIR)/flow/eco/signoff_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco_report ECO_REPORT_ONLY=1 $(ECO_ARGS))

# The repair writes 6_eco_routed.odb; the antenna rounds, in a session of
# their own, 6_1_fill.odb; the final report and GDS follow.
gemshorn_cdec-eco-final:
	rm -f $(CHIP_ECO)/6_eco_routed.odb $(CHIP_ECO)/6_1_fill.odb $(CHIP_ECO)/6_final.*
	$(call orfs_at,gemshorn_cdec,$(CHIP_ECO),run RUN_SCRIPT=$(CURDIR)/flow/eco/signoff_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco $(ECO_ARGS))
	$(MAKE) --no-print-directory gemshorn_cdec-eco-resume

# The floorplan generator's output now, against the pad straps that the
# input database holds (ECO_INPUT_STRAPS, the run's floorplan script).
# Where only the pad straps differ, the antenna session draws them again
# (pad_straps.tcl, with its vias renamed beside the old definitions); any
# other difference needs the chip built again from its floorplan.
ECO_FLOORPLAN    = $(CHIP_ECO)/floorplan_now
ECO_PAD_STRAPS   = $(CHIP_ECO)/pad_straps.tcl
ECO_INPUT_STRAPS ?= $(BUILD)/gemshorn_cdec/floorplan_pad_straps.tcl
.PHONY: gemshorn_cdec-eco-straps
gemshorn_cdec-eco-straps:
	rm -rf $(ECO_FLOORPLAN) $(ECO_PAD_STRAPS)
	mkdir -p $(ECO_FLOORPLAN)
	$(OPENROAD) -python -no_splash -exit $(CHIP_FLOW)/floorplan.py $(BUILD)/gemshorn_cdec/1_synth.odb \
	  $(ECO_FLOORPLAN) > $(ECO_FLOORPLAN)/floorplan.log
	for file in floorplan_macros.tcl floorplan_outline.mk floorplan_pads.tcl floorplan_pdn.tcl floorplan_rows.tcl; do \
	  cmp $(ECO_FLOORPLAN)/$$file $(BUILD)/gemshorn_cdec/$$file || exit 1; \
	done
	cmp -s $(ECO_FLOORPLAN)/floorplan_pad_straps.tcl $(ECO_INPUT_STRAPS) \
	  || sed 's/pad_strap_via_/pad_strap_eco_via_/g' $(ECO_FLOORPLAN)/floorplan_pad_straps.tcl > $(ECO_PAD_STRAPS)

# The antenna rounds and the final steps from the routed repair
# (6_eco_routed.odb), also after a round that stopped.
.PHONY: gemshorn_cdec-eco-resume
gemshorn_cdec-eco-resume: gemshorn_cdec-eco-straps
	$(call orfs_at,gemshorn_cdec,$(CHIP_ECO),run RUN_SCRIPT=$(CURDIR)/flow/eco/signoff_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco_resume ECO_RESUME=1 ECO_PAD_STRAPS=$(ECO_PAD_STRAPS) $(ECO_ARGS))
	cp $(CHIP_ECO)/6_1_fill.sdc $(CHIP_ECO)/6_final.sdc
	cp $(BUILD)/gemshorn_cdec/1_2_yosys.v $(CHIP_ECO)/1_2_yosys.v
	$(call orfs_at,gemshorn_cdec,$(CHIP_ECO),do-6_report do-gds)

ECO_PASS2 = CHIP_ECO=$(CHIP_ECO_PASS2) ECO_SOURCE=$(CHIP_ECO_PASS1) \
  CHIP_ECO_SPEF=$(BUILD)/signoff/gemshorn_cdec.eco2_in/parasitics \
  ECO_INPUT_STRAPS=$(CHIP_ECO_PASS1)/floorplan_now/floorplan_pad_straps.tcl \
  ECO_REROUTE_NETS= ROUTE_ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0

gemshorn_cdec-eco: gemshorn_cdec-final
	$(MAKE) --no-print-directory gemshorn_cdec-eco-passes

# Both passes on the final database as it stands, without bringing the
# chip's stages up to date first (a run that drives the flow's targets
# itself, such as one resumed after a lost session).
.PHONY: gemshorn_cdec-eco-passes gemshorn_cdec-eco-pass1 gemshorn_cdec-eco-pass2
gemshorn_cdec-eco-passes: gemshorn_cdec-eco-pass1
	$(MAKE) --no-print-directory gemshorn_cdec-eco-pass2

# One pass each, so that make signoff can resume between them.
gemshorn_cdec-eco-pass1:
	$(MAKE) --no-print-directory gemshorn_cdec-eco-input
	$(MAKE) --no-print-directory gemshorn_cdec-eco-final

gemshorn_cdec-eco-pass2:
	$(MAKE) --no-print-directory gemshorn_cdec-eco-input $(ECO_PASS2)
	$(MAKE) --no-print-directory gemshorn_cdec-eco-final $(ECO_PASS2)

# Where the repair's buffers at macro pins land (flow/eco/macro_buffer_test.tcl),
# on a final stage's database before the repair: the five bank outputs that
# R25's final stage left over their capacitance limit. Started on the pin
# itself (the planted fault), the buffers land 47 um and more from their pins
# and the test must fail. Another layout gives its own pins as ECO_TEST_PINS.
ECO_TEST_ODB  ?= $(BUILD)/gemshorn_cdec/6_final.odb
ECO_TEST_PINS ?= *banks*2*.u_bank.u_macro A_DOUT[2] *banks*3*.u_bank.u_macro A_DOUT[53] \
                 *banks*3*.u_bank.u_macro A_DOUT[51] *banks*3*.u_bank.u_macro A_DOUT[56] \
                 *banks*5*.u_bank.u_macro A_DOUT[54]
.PHONY: eco-macro-buffer-test eco-macro-buffer-test-fault
eco-macro-buffer-test:
	MACRO_BUFFER_ODB=$(ECO_TEST_ODB) MACRO_BUFFER_PINS='$(ECO_TEST_PINS)' \
	  openroad -no_splash -threads 2 -exit flow/eco/macro_buffer_test.tcl

eco-macro-buffer-test-fault:
	MACRO_BUFFER_ODB=$(ECO_TEST_ODB) MACRO_BUFFER_PINS='$(ECO_TEST_PINS)' MACRO_BUFFER_START=pin \
	  scripts/expect_failure.sh <(printf '%s\n' "macro_buffer u_core.u_bank_arbiter.banks") \
	  openroad -no_splash -threads 2 -exit flow/eco/macro_buffer_test.tcl
