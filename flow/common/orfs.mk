# ============================================================================
# orfs.mk : ORFS runs and stage targets for each level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     := $(CURDIR)/build

# $(call orfs,DESIGN,TARGETS) runs ORFS on flow/DESIGN/config.mk, with every
# stage file, log and report of the level under build/DESIGN.
# $(call orfs_at,DESIGN,FOLDER,TARGETS) does the same in another folder.
orfs_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(2) \
  RESULTS_DIR=$(2) \
  LOG_DIR=$(2)/logs \
  REPORTS_DIR=$(2)/reports \
  OBJECTS_DIR=$(2)/objects \
  NUM_CORES=$(NUM_CORES) \
  $(3)
orfs = $(call orfs_at,$(1),$(BUILD)/$(1),$(2))

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

# $(eval $(call level_stages,DESIGN)) gives DESIGN-synth, -floorplan, -place,
# -cts, -route and -final, each running ORFS up to the end of that stage,
# and DESIGN-gp, which stops after global placement. ORFS does not know the
# flow's own scripts, so a change to any of them starts the level again from
# its floorplan. A level with its own synthesis and floorplan steps takes
# only the later stages from level_back_stages.
define level_stages
.PHONY: $(1)-synth $(1)-floorplan

$(1)-synth:
	$$(call orfs,$(1),synth)

$(1)-floorplan: $(1)-synth
	for script in flow/$(1)/* flow/common/*; do \
	  if [ $$$$script -nt $(BUILD)/$(1)/2_1_floorplan.odb ]; then rm -f $(BUILD)/$(1)/2_1_floorplan.odb; fi; \
	done
	$$(call orfs,$(1),floorplan)

$(call level_back_stages,$(1))
endef

define level_back_stages
.PHONY: $(1)-gp $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-post-route $(1)-clean

$(1)-gp: $(1)-floorplan
	$$(call orfs,$(1),3_3_place_gp)

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1),place)

$(1)-cts: $(1)-place
	$$(call orfs,$(1),cts)

$(1)-route: $(1)-cts
	$$(call orfs,$(1),route)

$(1)-final: $(1)-route
	$$(call orfs,$(1),finish)

# The post-route hook again on the level's routed database, then the final
# stage, without routing the level again: a run restarts here when only the
# hook changed (flow/common/resume_post_route.tcl).
$(1)-post-route:
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/resume_post_route.tcl)
	$$(call orfs,$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-finish)

$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef
