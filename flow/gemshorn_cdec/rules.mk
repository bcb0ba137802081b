# ============================================================================
# rules.mk : chip stages, floorplan generator and chip checks
# ============================================================================

CHIP_BUILD = $(BUILD)/gemshorn_cdec
CHIP_FLOW  = flow/gemshorn_cdec
OPENROAD   ?= openroad
KLAYOUT    ?= klayout

.PHONY: gemshorn_cdec-synth gemshorn_cdec-floorplan gemshorn_cdec-early gemshorn_cdec-picture

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The chip reads the partition as its abstract LEF and timing views, and
# builds them first where they are missing. Views that exist are read as
# they stand, so that a change to a flow script of the chip alone does not
# build the partition again; make cdec_viterbi-views brings them up to date.
VITERBI_VIEWS_BUILT = $(wildcard $(BUILD)/cdec_viterbi/views/cdec_viterbi.gds)

gemshorn_cdec-synth: $(if $(VITERBI_VIEWS_BUILT),,cdec_viterbi-views)
	$(call orfs,gemshorn_cdec,synth)

# The generator queries the synthesised netlist and writes the outline, pads,
# rows, macro places, grid and pad straps beside the stage files, its summary
# last. It reruns only when the netlist or the generator changes, so that the
# later stages stay up to date.
$(CHIP_BUILD)/floorplan_summary.txt: $(CHIP_BUILD)/1_synth.odb $(CHIP_FLOW)/floorplan.py
	$(OPENROAD) -python -no_splash -exit $(CHIP_FLOW)/floorplan.py $< $(CHIP_BUILD)

gemshorn_cdec-floorplan: gemshorn_cdec-synth
	$(MAKE) --no-print-directory $(CHIP_BUILD)/floorplan_summary.txt
	$(call orfs,gemshorn_cdec,floorplan)

# Placement to the final stage as at every level
$(eval $(call level_back_stages,gemshorn_cdec))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints of every mode against the placed chip.
gemshorn_cdec-early:
	$(SIGNOFF) signoff/gemshorn_cdec.toml --early $(CHIP_BUILD)/3_place.odb

# CI builds no partition views, so there the chip is synthesised with the
# partition as a black box of its RTL ports and its constraints are checked
# on that netlist. OpenSTA reads no parameters on a black-box instance, so
# the copy that the check reads drops them.
CHIP_CI_BUILD = $(BUILD)/gemshorn_cdec_ci

.PHONY: gemshorn_cdec-early-synth
gemshorn_cdec-early-synth:
	$(call orfs_at,gemshorn_cdec,$(CHIP_CI_BUILD),$(CHIP_CI_BUILD)/1_2_yosys.v VITERBI_VIEWS=$(CHIP_CI_BUILD)/no_views)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"cdec_viterbi #\(\n(?:\s+\.\w+\([^)]*\),?\n)+\s+\) ", "cdec_viterbi ", text))' \
	  $(CHIP_CI_BUILD)/1_2_yosys.v $(CHIP_CI_BUILD)/early.v
	$(SIGNOFF) signoff/gemshorn_cdec.toml --early $(CHIP_CI_BUILD)/early.v --out $(BUILD)/signoff/gemshorn_cdec.early_synth

# Layout picture of the latest floorplan or routed design, for the documents;
# CHIP_PICTURE_RUN names another run folder, such as the repaired chip's.
CHIP_PICTURE_STAGE ?= 2_floorplan
CHIP_PICTURE_RUN   ?= $(CHIP_BUILD)
gemshorn_cdec-picture:
	$(call orfs_at,gemshorn_cdec,$(CHIP_PICTURE_RUN),run RUN_SCRIPT=$(CURDIR)/$(CHIP_FLOW)/write_def.tcl DEF_STAGE=$(CHIP_PICTURE_STAGE))
	$(KLAYOUT) -zz -r $(CHIP_FLOW)/picture.py -rd layout=$(CHIP_PICTURE_RUN)/$(CHIP_PICTURE_STAGE).def \
	  -rd lefs="$$(cat $(CHIP_PICTURE_RUN)/$(CHIP_PICTURE_STAGE).lefs)" -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd out=$(CHIP_PICTURE_RUN)/$(CHIP_PICTURE_STAGE).png
