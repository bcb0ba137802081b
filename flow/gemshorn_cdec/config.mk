# ============================================================================
# config.mk : ORFS settings of the gemshorn_cdec chip
# ============================================================================

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HERE    := $(PROJECT)/flow/gemshorn_cdec

export DESIGN_NAME = gemshorn_cdec

include $(PROJECT)/flow/common/settings.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The decoder partition comes in as its Liberty view, so its top module is
# left out of the sources. Without the views, as in CI, the partition is a
# black box of its RTL ports, which is enough to synthesise the chip and to
# check its constraints early.
VITERBI_VIEWS ?= $(PROJECT)/build/cdec_viterbi/views
VITERBI_BUILT := $(wildcard $(VITERBI_VIEWS)/cdec_viterbi_slow.lib)

DESIGN_RTL := $(addprefix $(PROJECT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT)/design.json))

ifneq ($(VITERBI_BUILT),)
CHIP_RTL ?= $(filter-out %/cdec_viterbi.sv,$(DESIGN_RTL))
else
CHIP_RTL ?= $(DESIGN_RTL)
export SYNTH_BLACKBOXES = cdec_viterbi
endif

export VERILOG_FILES = $(CHIP_RTL)
export SDC_FILE      = $(HERE)/flow.sdc
export SDC_SOURCE    = $(SDC_FILE)
export CHIP_SDC_DIR  = $(HERE)

export ABC_CLOCK_PERIOD_IN_PS = 10000

# ABC would otherwise use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Pads, banks and decoder partitions
# ----------------------------------------------------------------------------

# The kit's own I/O views are read in place of the platform's copies, which
# lack sg13g2_IOPadAnalog (the reserved pads) and give the small fillers a
# full-width obstruction.
export LOAD_ADDITIONAL_FILES = 0
IO_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
BONDPAD  = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
BONDPAD_GDS = $(PLATFORM_DIR)/gds/bondpad_70x70.gds

BANK          = RM_IHPSG13_1P_1024x64_c2_bm_bist
VITERBI_VIEW = $(if $(VITERBI_BUILT),$(VITERBI_VIEWS)/cdec_viterbi$(1))

export ADDITIONAL_LEFS = $(IO_VIEWS)/lef/sg13g2_io.lef $(BONDPAD) \
                         $(SRAM_VIEWS)/lef/$(BANK).lef $(call VITERBI_VIEW,.lef)
export ADDITIONAL_GDS  = $(IO_VIEWS)/gds/sg13g2_io.gds $(BONDPAD_GDS) \
                         $(SRAM_VIEWS)/gds/$(BANK).gds $(call VITERBI_VIEW,.gds)

# In the black-box case the partition's RTL is read and names its memory.
TRACEBACK_LIB = $(if $(VITERBI_BUILT),,$(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib)

export ADDITIONAL_SLOW_LIBS = $(IO_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib \
                              $(call VITERBI_VIEW,_slow.lib) $(TRACEBACK_LIB)
export ADDITIONAL_FAST_LIBS = $(IO_VIEWS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(SRAM_VIEWS)/lib/$(BANK)_fast_1p32V_m55C.lib \
                              $(call VITERBI_VIEW,_fast.lib)
export ADDITIONAL_TYP_LIBS  = $(IO_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(SRAM_VIEWS)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan generator reads the synthesised netlist and writes the
# outline, the pad ring, the rows, the macro places and the grid beside the
# stage files.
-include $(RESULTS_DIR)/floorplan_outline.mk

export FOOTPRINT_TCL       = $(RESULTS_DIR)/floorplan_pads.tcl
export MACRO_PLACEMENT_TCL = $(RESULTS_DIR)/floorplan_macros.tcl
export TAPCELL_TCL         = $(RESULTS_DIR)/floorplan_rows.tcl
export PDN_TCL             = $(RESULTS_DIR)/floorplan_pdn.tcl
export POST_PDN_TCL        = $(RESULTS_DIR)/floorplan_pad_straps.tcl

# Scan flops go in before the grid.
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_replace.tcl

# Pads stay as the netlist has them.
export DONT_BUFFER_PORTS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The chip's own logic fills a few percent of the core. Routability-driven
# placement kept reverting to its first snapshot there and never converged,
# while plain placement converged in about 350 iterations.
export GPL_ROUTABILITY_DRIVEN = 0

# At the stock density the hub band and the strip east of the banks packed to
# 70-90% and global routing overflowed there (run R09), while the east of the
# core stayed empty. A lower target spreads the logic into that space.
export PLACE_DENSITY = 0.50

# Chains 3 to 7 are stitched by location once the flops are placed.
export POST_GLOBAL_PLACE_TCL = $(HERE)/post_global_place.tcl

# The pads that carry the chains' inputs also feed the interface registers;
# each scan flop input that they reach gets a gate on scan_en
# (flow/common/scan_chains.tcl), so that case analysis cuts in each mode the
# pad path that the mode never captures.
export SCAN_GATE_PORTS = if_data[0] if_data[1] if_data[2] if_data[3] if_data[4] if_data[5] if_data[6] if_data[7]

export POST_DETAIL_PLACE_TCL = $(HERE)/post_place.tcl

# Repair leaves room below the slew and capacitance limits. Routed nets of
# R13 came out longer than their global routes, and 221 pins went over
# their slew limit and 75 over their capacitance limit in sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Registers that the tree joins to a branch net far from its buffer get a
# buffer of their own (flow/common/post_cts.tcl).
export CLOCK_SINK_REACH = 150

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Layer capacities of the chip's own, set at the floorplan and again before
# global routing.
export FASTROUTE_TCL = $(HERE)/fastroute.tcl

export PRE_GLOBAL_ROUTE_TCL = $(HERE)/pre_global_route.tcl

# Slew and timing repaired again on the routes that the stock repair left
export POST_GLOBAL_ROUTE_TCL = $(HERE)/post_global_route.tcl

# After detailed routing, the timing is repaired on the extracted wires and
# the changed nets are routed again (flow/common/route_eco.tcl): a few chip
# nets come out of detailed routing far longer than their global routes
# (run R13).
export ROUTE_ECO = 1
