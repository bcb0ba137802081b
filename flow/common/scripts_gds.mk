# ============================================================================
# scripts_gds.mk : seal ring, fill and keep-out view of the chip GDS
# ============================================================================

KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_DECK = $(KIT_KLAYOUT)/tech/drc/rule_decks/density.drc
GDS_THREADS ?= 3
KLAYOUT     ?= klayout

# The seal ring is a PCell of the kit's library, which KLayout loads only
# with the kit's technology and without -b.
KIT_KLAYOUT_RUN = KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz

# $(call density_check,GDS,TOP,STEM) runs the kit's density deck and fails
# on any marker, with the report in STEM.lyrdb and the table in STEM.log.
density_check = $(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3).lyrdb \
  -rd log=$(3).log -rd run_mode=deep -rd threads=$(GDS_THREADS) >/dev/null \
  && scripts/drc_markers.py $(3).lyrdb $(2) $(3).log

# $(call min_area_check,GDS,TOP,STEM) applies the kit's minimum metal area
# rules (M1.d, Mn.d) to the whole hierarchy and fails on any marker. It
# stands in for those rules of sign-off's extra rule set, which on R19 found
# markers only where the chip layout that sign-off checks lacked shapes of
# the partitions (runs/r19_chip.rst section 16).
KIT_RULE_TABLE = $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json
min_area_check = $(KLAYOUT) -b -r scripts/min_area.drc -rd input=$(1) -rd topcell=$(2) -rd rules=$(KIT_RULE_TABLE) \
  -rd report=$(3).lyrdb -rd log=$(3).log -rd threads=$(GDS_THREADS) >/dev/null \
  && scripts/drc_markers.py $(3).lyrdb $(2) $(3).log

# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

CHIP_RUN   ?= $(BUILD)/gemshorn_cdec
CHIP_FILLED = $(CHIP_RUN)/6_final_filled.gds

.PHONY: gemshorn_cdec-gds gds-check-faults min-area min-area-faults

# The partitions get no fill of their own. The kit's density rules are
# the die's, and the chip fills over the partitions once they are merged.
gemshorn_cdec-gds: $(CHIP_FILLED)
	$(call density_check,$<,gemshorn_cdec,$(CHIP_RUN)/6_final_filled_density)

$(CHIP_FILLED): $(CHIP_RUN)/6_final.gds $(CHIP_RUN)/6_final.def scripts/assemble_gds.py
	rm -f $@
	$(KIT_KLAYOUT_RUN) -r scripts/assemble_gds.py -rd in_gds=$< -rd top=gemshorn_cdec \
	  -rd die_def=$(CHIP_RUN)/6_final.def -rd out_gds=$(@:.gds=_part.gds) -rd threads=$(GDS_THREADS)
	mv $(@:.gds=_part.gds) $@

# Minimum metal area of the filled GDS, with the partitions' layout in it.
min-area: $(CHIP_FILLED)
	$(call min_area_check,$<,gemshorn_cdec,$(CHIP_RUN)/6_final_filled_min_area)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# A wrong top cell must stop the assembly, and one overfilled 800 um window
# must fail the density check on exactly its rule.
FAULT_BUILD = $(CHIP_RUN)/gds_faults

gds-check-faults: $(CHIP_FILLED)
	mkdir -p $(FAULT_BUILD)
	! $(KIT_KLAYOUT_RUN) -r scripts/assemble_gds.py -rd in_gds=$(CHIP_FILLED) -rd top=cdec_core \
	  -rd die_def=$(CHIP_RUN)/6_final.def -rd out_gds=$(FAULT_BUILD)/wrong_top.gds
	test ! -e $(FAULT_BUILD)/wrong_top.gds
	$(KLAYOUT) -b -r tests/cases/overfill_window.py -rd in_gds=$(CHIP_FILLED) -rd top=gemshorn_cdec \
	  -rd out_gds=$(FAULT_BUILD)/overfilled.gds
	scripts/expect_failure.sh tests/cases/overfill_window.expected \
	  bash -c '$(call density_check,$(FAULT_BUILD)/overfilled.gds,gemshorn_cdec,$(FAULT_BUILD)/overfilled_density)'

# Two islands of Metal2 and Metal3 below the minimum area must fail the
# minimum-area check on exactly those rules.
min-area-faults: $(CHIP_FILLED)
	mkdir -p $(FAULT_BUILD)
	$(KLAYOUT) -b -r tests/cases/small_metal.py -rd in_gds=$(CHIP_FILLED) -rd top=gemshorn_cdec \
	  -rd out_gds=$(FAULT_BUILD)/small_metal.gds
	scripts/expect_failure.sh tests/cases/small_metal.expected \
	  bash -c '$(call min_area_check,$(FAULT_BUILD)/small_metal.gds,gemshorn_cdec,$(FAULT_BUILD)/small_metal_min_area)'
