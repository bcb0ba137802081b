# ============================================================================
# scripts_floorplan.mk : chip floorplan, pad ring and spare-cell checks
# ============================================================================

CHIP_TARGETS  = flow/gemshorn_cdec/floorplan_targets.toml
CHIP_CHECKS  ?= $(BUILD)/gemshorn_cdec
CHIP_PLACED  ?= $(BUILD)/gemshorn_cdec/3_place.odb
CHIP_FINAL   ?= $(BUILD)/gemshorn_cdec/6_final.odb
CHIP_SETTINGS = $(CHIP_CHECKS)/flow_settings.txt

.PHONY: gemshorn_cdec-settings gemshorn_cdec-check gemshorn_cdec-scripts gemshorn_cdec-check-faults

gemshorn_cdec-settings:
	mkdir -p $(CHIP_CHECKS)
	$(call orfs,gemshorn_cdec,print-DIE_AREA print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-CORNERS) \
	  > $(CHIP_SETTINGS)

# Floorplan, pad ring and spare targets of the placed chip. Utilisation is
# counted flat, with each decoder's cells taken from its routed database. A
# miss listed in signoff/pending as floorplan/gemshorn_cdec/ITEM stays open.
gemshorn_cdec-check: gemshorn_cdec-settings
	openroad -python -no_splash scripts/check_floorplan.py $(CHIP_TARGETS) \
	  $(CHIP_PLACED) $(CHIP_SETTINGS) signoff/pending

# The same on the final chip, where wires are held to the routing layers and
# out of the keep-out, and the spare-cell list for metal ECOs.
gemshorn_cdec-scripts: gemshorn_cdec-settings
	openroad -python -no_splash scripts/check_floorplan.py $(CHIP_TARGETS) \
	  $(CHIP_FINAL) $(CHIP_SETTINGS) signoff/pending
	openroad -python -no_splash scripts/spare_list.py $(CHIP_FINAL) $(CHIP_CHECKS)/spare_cells.csv

# A copy of the placed chip with planted faults, on which the check must fail
# with exactly the listed items. The IR feed points are read from a table of
# points off the pads.
gemshorn_cdec-check-faults:
	mkdir -p $(CHIP_CHECKS)
	GOOD_ODB=$(CHIP_PLACED) FAULTED_ODB=$(CHIP_CHECKS)/faulted.odb \
	  openroad -no_splash -exit tests/cases/floorplan_faults_chip.tcl
	FLOORPLAN_SOURCES=tests/cases/floorplan_faults_chip_sources.toml \
	  scripts/expect_failure.sh tests/cases/floorplan_faults_chip.expected \
	  openroad -python -no_splash scripts/check_floorplan.py $(CHIP_TARGETS) \
	  $(CHIP_CHECKS)/faulted.odb tests/cases/floorplan_faults_chip_settings.txt
