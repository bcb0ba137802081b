# ============================================================================
# handoff.mk : views for chip integration from the final databases
# ============================================================================

# The chip's final folder is the last pass of its repair (CHIP_RUN), the
# partition's its own build folder. Parasitics are sign-off's extraction,
# one file a corner, taken only where sign-off's copy of the layout is the
# final database byte for byte.
HANDOFF           ?= $(BUILD)/handoff
HANDOFF_CHIP      ?= $(FINAL_RUN_gemshorn_cdec)
HANDOFF_PARTITION ?= $(BUILD)/cdec_viterbi
HANDOFF_CHIP_SIGNOFF      ?= $(BUILD)/signoff/gemshorn_cdec
HANDOFF_PARTITION_SIGNOFF ?= $(BUILD)/signoff/cdec_viterbi
HANDOFF_FLOORPLAN ?= $(BUILD)/gemshorn_cdec
HANDOFF_WORK       = $(HANDOFF)/work

# Flow corner and sign-off corner of each timing view
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_flow_corners    = $(foreach pair,$(HANDOFF_CORNERS),$(word 1,$(subst :, ,$(pair))))
handoff_signoff_corners = $(foreach pair,$(HANDOFF_CORNERS),$(word 2,$(subst :, ,$(pair))))

CHIP_SDC_func  = flow/gemshorn_cdec/gemshorn_cdec.sdc flow/gemshorn_cdec/func.sdc
CHIP_SDC_shift = flow/gemshorn_cdec/shift.sdc
CHIP_SDC_mbist = flow/gemshorn_cdec/gemshorn_cdec.sdc flow/gemshorn_cdec/mbist.sdc
HANDOFF_MODES  = func shift mbist

HANDOFF_KIT_IO_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

# Every file that the hand-off holds; a missing or empty one fails it.
HANDOFF_CHIP_VIEWS = gemshorn_cdec.gds gemshorn_cdec.lef gemshorn_cdec.v \
  $(foreach corner,$(handoff_flow_corners),gemshorn_cdec_$(corner).lib) \
  $(foreach corner,$(handoff_signoff_corners),gemshorn_cdec_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),gemshorn_cdec_$(mode).sdc)
HANDOFF_PARTITION_VIEWS = cdec_viterbi.gds cdec_viterbi.lef cdec_viterbi.v cdec_viterbi.sdc \
  $(foreach corner,$(handoff_flow_corners),cdec_viterbi_$(corner).lib) \
  $(foreach corner,$(handoff_signoff_corners),cdec_viterbi_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),cdec_viterbi_$(mode).sdc)
HANDOFF_KEEPOUT_VIEWS = cdec_monitor_fuse.lef cdec_monitor_fuse.gds cdec_monitor_fuse.v
HANDOFF_DOCS = pinout.rst register_map.rst spare_cells_gemshorn_cdec.csv spare_cells_cdec_viterbi.csv
HANDOFF_FILES = $(addprefix gemshorn_cdec/,$(HANDOFF_CHIP_VIEWS)) $(addprefix cdec_viterbi/,$(HANDOFF_PARTITION_VIEWS)) \
  $(addprefix cdec_monitor_fuse/,$(HANDOFF_KEEPOUT_VIEWS)) $(addprefix doc/,$(HANDOFF_DOCS))

.PHONY: handoff handoff-list handoff-chip handoff-chip-timing handoff-partition handoff-keepout handoff-docs \
  handoff-faults pinout register-map spare-lists

# ----------------------------------------------------------------------------
# Everything, then the list
# ----------------------------------------------------------------------------

handoff: handoff-chip handoff-chip-timing handoff-partition handoff-keepout handoff-docs
	@$(MAKE) --no-print-directory handoff-list

handoff-list:
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s $(HANDOFF)/$$file ]; then \
	    printf '%-48s %14s bytes\n' $$file "$$(stat -L -c %s $(HANDOFF)/$$file)"; \
	  else \
	    echo "FAIL handoff: $(HANDOFF)/$$file is missing or empty"; missing=1; \
	  fi; \
	done; \
	[ $$missing -eq 0 ] && echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Chip: GDS, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

# The filled GDS carries the seal ring and fill (make gemshorn_cdec-gds).
# Each mode's constraints are its flow files joined; the routed design has
# its clock tree, so its clocks are propagated.
handoff-chip:
	mkdir -p $(HANDOFF)/gemshorn_cdec
	$(call handoff_spef,gemshorn_cdec,$(HANDOFF_CHIP)/6_final.odb,$(HANDOFF_CHIP_SIGNOFF))
	test -s $(HANDOFF_CHIP)/6_final_filled.gds || { echo "FAIL handoff: no filled GDS in $(HANDOFF_CHIP), run make gemshorn_cdec-gds"; exit 1; }
	cp $(HANDOFF_CHIP)/6_final_filled.gds $(HANDOFF)/gemshorn_cdec/gemshorn_cdec.gds
	cp $(HANDOFF_CHIP)/6_final.v $(HANDOFF)/gemshorn_cdec/gemshorn_cdec.v
	$(foreach mode,$(HANDOFF_MODES),{ echo "# gemshorn_cdec_$(mode).sdc: mode $(mode) of the routed chip, from $(CHIP_SDC_$(mode))"; \
	  echo "set ::clock_tree_built 1"; for file in $(CHIP_SDC_$(mode)); do echo; cat $$file || exit 1; done; } \
	  > $(HANDOFF)/gemshorn_cdec/gemshorn_cdec_$(mode).sdc || exit 1;)

# $(call handoff_spef,DESIGN,ODB,SIGNOFF) copies sign-off's parasitics of
# each corner, once its copy of the layout is found equal to ODB.
handoff_spef = cmp -s $(2) $(3)/layout/final.odb || { echo "FAIL handoff: $(3) was not extracted from $(2);" \
  "run signoff run --only parasitics on it with its own --out and name that folder"; exit 1; }; \
  for corner in $(handoff_signoff_corners); do \
    cp $(3)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
  done

# ----------------------------------------------------------------------------
# Chip: timing models and abstract
# ----------------------------------------------------------------------------

# One OpenROAD session a corner against sign-off's parasitics of that
# corner, in the functional mode; the slow session also writes the abstract.
handoff-chip-timing: handoff-chip
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; signoff_corner=$${pair#*:}; \
	  $(call orfs_at,gemshorn_cdec,$(HANDOFF_WORK),run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF)/gemshorn_cdec \
	    HANDOFF_ODB=$(HANDOFF_CHIP)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/gemshorn_cdec/gemshorn_cdec_$$signoff_corner.spef \
	    HANDOFF_SDC="$(addprefix $(CURDIR)/,$(CHIP_SDC_func))" \
	    HANDOFF_PARTITION_LIB=$(HANDOFF_PARTITION)/views/cdec_viterbi_$$corner.lib \
	    $$([ $$corner = slow ] && echo HANDOFF_LEF=$(HANDOFF)/gemshorn_cdec/gemshorn_cdec.lef)) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Decoder partition
# ----------------------------------------------------------------------------

# The partition's GDS has no fill or seal ring of its own: the chip fills
# over it. Its timing views and abstract come from make cdec_viterbi-views,
# which must be newer than its final database. Its constraints name the
# mode through SIGNOFF_MODE and use sign-off's SDC procedures.
handoff-partition:
	mkdir -p $(HANDOFF)/cdec_viterbi
	for view in cdec_viterbi.gds cdec_viterbi.lef $(foreach corner,$(handoff_flow_corners),cdec_viterbi_$(corner).lib); do \
	  [ $(HANDOFF_PARTITION)/views/$$view -nt $(HANDOFF_PARTITION)/6_final.odb ] \
	    || { echo "FAIL handoff: $(HANDOFF_PARTITION)/views/$$view is older than the final database, run make cdec_viterbi-views"; exit 1; }; \
	  cp $(HANDOFF_PARTITION)/views/$$view $(HANDOFF)/cdec_viterbi/$$view; \
	done
	cp $(HANDOFF_PARTITION)/6_final.v $(HANDOFF)/cdec_viterbi/cdec_viterbi.v
	$(call handoff_spef,cdec_viterbi,$(HANDOFF_PARTITION)/6_final.odb,$(HANDOFF_PARTITION_SIGNOFF))
	cp flow/cdec_viterbi/cdec_viterbi.sdc $(HANDOFF)/cdec_viterbi/cdec_viterbi.sdc
	for mode in $(HANDOFF_MODES); do \
	  printf '# cdec_viterbi_%s.sdc: mode %s of the routed partition\nset ::env(SIGNOFF_MODE) %s\nsource [file join [file dirname [info script]] cdec_viterbi.sdc]\nset_propagated_clock [all_clocks]\n' \
	    $$mode $$mode $$mode > $(HANDOFF)/cdec_viterbi/cdec_viterbi_$$mode.sdc; \
	done

# ----------------------------------------------------------------------------
# Keep-out black box
# ----------------------------------------------------------------------------

handoff-keepout:
	$(OPENROAD) -python -no_splash -exit scripts/keepout_view.py $(HANDOFF_FLOORPLAN) $(HANDOFF)/cdec_monitor_fuse \
	  --pad-lef $(HANDOFF_KIT_IO_LEF) --odb $(HANDOFF_CHIP)/6_final.odb

# ----------------------------------------------------------------------------
# Pinout, register map and spare lists
# ----------------------------------------------------------------------------

# Each document is written again into the hand-off and must equal the
# committed one, so that the hand-off never carries a stale table.
PINOUT_ARGS       = $(HANDOFF_CHIP)/6_final.odb $(HANDOFF_FLOORPLAN)/floorplan_pads.tcl
REGISTER_MAP_ARGS = rtl/cdec_registers.sv --interface doc/interface.rst

pinout:
	$(OPENROAD) -python -no_splash -exit scripts/pinout.py $(PINOUT_ARGS) doc/pinout.rst

register-map:
	python3 scripts/register_map.py $(REGISTER_MAP_ARGS) doc/register_map.rst

spare-lists:
	$(OPENROAD) -python -no_splash -exit scripts/spare_list.py $(HANDOFF_CHIP)/6_final.odb doc/spare_cells_gemshorn_cdec.csv
	$(OPENROAD) -python -no_splash -exit scripts/spare_list.py $(HANDOFF_PARTITION)/6_final.odb doc/spare_cells_cdec_viterbi.csv

handoff-docs:
	mkdir -p $(HANDOFF)/doc
	$(OPENROAD) -python -no_splash -exit scripts/pinout.py $(PINOUT_ARGS) $(HANDOFF)/doc/pinout.rst
	python3 scripts/register_map.py $(REGISTER_MAP_ARGS) $(HANDOFF)/doc/register_map.rst
	$(OPENROAD) -python -no_splash -exit scripts/spare_list.py $(HANDOFF_CHIP)/6_final.odb $(HANDOFF)/doc/spare_cells_gemshorn_cdec.csv
	$(OPENROAD) -python -no_splash -exit scripts/spare_list.py $(HANDOFF_PARTITION)/6_final.odb $(HANDOFF)/doc/spare_cells_cdec_viterbi.csv
	for file in $(HANDOFF_DOCS); do \
	  cmp -s $(HANDOFF)/doc/$$file doc/$$file || { echo "FAIL handoff: doc/$$file differs from the final databases, run make pinout register-map spare-lists"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each generator on a bad or missing input, and the hand-off on a stale
# extraction and with one view missing, must fail with the listed message.
HANDOFF_FAULTS = $(HANDOFF)/faults
expect_fault = echo "$(1)" > $(HANDOFF_FAULTS)/$(2).expected && \
  scripts/expect_failure.sh $(HANDOFF_FAULTS)/$(2).expected $(3) > $(HANDOFF_FAULTS)/$(2).log 2>&1 \
  && echo "PASS $(2): fails with '$(1)'" || { echo "FAIL $(2), see $(HANDOFF_FAULTS)/$(2).log"; exit 1; }

handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/views
	sed '/{u_pad_n_fuse_pad}/d' $(HANDOFF_FLOORPLAN)/floorplan_pads.tcl > $(HANDOFF_FAULTS)/floorplan_pads.tcl
	sed "s/8'h05: *reg_rdata = status_ring\[2\];/8'h05:        reg_rdata <= status_ring[2];/" rtl/cdec_registers.sv \
	  > $(HANDOFF_FAULTS)/cdec_registers.sv
	! cmp -s rtl/cdec_registers.sv $(HANDOFF_FAULTS)/cdec_registers.sv
	@$(call expect_fault,not placed by floorplan_pads.tcl,pinout_pad_missing,$(OPENROAD) -python -no_splash -exit \
	  scripts/pinout.py $(HANDOFF_CHIP)/6_final.odb $(HANDOFF_FAULTS)/floorplan_pads.tcl $(HANDOFF_FAULTS)/pinout.rst)
	@$(call expect_fault,no file,pinout_no_input,$(OPENROAD) -python -no_splash -exit \
	  scripts/pinout.py $(HANDOFF_FAULTS)/none.odb $(HANDOFF_FLOORPLAN)/floorplan_pads.tcl $(HANDOFF_FAULTS)/pinout.rst)
	@$(call expect_fault,unparsable line,register_map_bad_line,python3 scripts/register_map.py \
	  $(HANDOFF_FAULTS)/cdec_registers.sv $(HANDOFF_FAULTS)/register_map.rst)
	@$(call expect_fault,no file,register_map_no_input,python3 scripts/register_map.py \
	  $(HANDOFF_FAULTS)/none.sv $(HANDOFF_FAULTS)/register_map.rst)
	@$(call expect_fault,starts with spare_,spare_list_no_spares,$(OPENROAD) -python -no_splash -exit \
	  scripts/spare_list.py $(BUILD)/gemshorn_cdec/1_synth.odb $(HANDOFF_FAULTS)/spares.csv)
	@$(call expect_fault,no database,spare_list_no_input,$(OPENROAD) -python -no_splash -exit \
	  scripts/spare_list.py $(HANDOFF_FAULTS)/none.odb $(HANDOFF_FAULTS)/spares.csv)
	@$(call expect_fault,need the chip's final database,keepout_view_no_database,$(OPENROAD) -python -no_splash -exit \
	  scripts/keepout_view.py $(HANDOFF_FLOORPLAN) $(HANDOFF_FAULTS)/keepout --pad-lef $(HANDOFF_KIT_IO_LEF))
	@$(call expect_fault,is missing,keepout_view_no_floorplan,$(OPENROAD) -python -no_splash -exit \
	  scripts/keepout_view.py $(HANDOFF_FAULTS)/none $(HANDOFF_FAULTS)/keepout --pad-lef $(HANDOFF_KIT_IO_LEF) \
	  --odb $(HANDOFF_CHIP)/6_final.odb)
	@$(call expect_fault,was not extracted from,handoff_stale_extraction,$(MAKE) --no-print-directory handoff-chip \
	  HANDOFF=$(HANDOFF_FAULTS)/stale HANDOFF_CHIP_SIGNOFF=$(BUILD)/signoff/gemshorn_cdec.r15)
	for file in $(filter-out gemshorn_cdec/gemshorn_cdec_typ.lib,$(HANDOFF_FILES)); do \
	  mkdir -p $(HANDOFF_FAULTS)/views/$$(dirname $$file) && ln -sf $(HANDOFF)/$$file $(HANDOFF_FAULTS)/views/$$file || exit 1; \
	done
	@$(call expect_fault,gemshorn_cdec_typ.lib is missing,handoff_view_missing,$(MAKE) --no-print-directory handoff-list \
	  HANDOFF=$(HANDOFF_FAULTS)/views)
