# Inhambane-DDM ORFS configuration

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
DDM_ROOT ?= $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ddm
export DESIGN_NICKNAME = ddm
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(DDM_ROOT)/build/ddm/platform/ihp-sg13g2
export NUM_CORES = 8

# sources
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DDM_ROOT)/design.json"))["files"]))')
export SDC_FILE = $(FLOW_DIR)ddm_flow.sdc
export DDM_FLOW_SDC = $(SDC_FILE)
export DDM_SIGNOFF_SDC = $(DDM_ROOT)/constraints/ddm_func.sdc

# memories
SPECTRA_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
DETECTION_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
export DDM_SPECTRA_MACRO = $(SPECTRA_MACRO)
export DDM_DETECTION_MACRO = $(DETECTION_MACRO)
export ADDITIONAL_LEFS = $(foreach m,$(SPECTRA_MACRO) $(DETECTION_MACRO),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SPECTRA_MACRO) $(DETECTION_MACRO),$(PLATFORM_DIR)/gds/$(m).gds)
export LOAD_ADDITIONAL_FILES = 0

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SPECTRA_MACRO) $(DETECTION_MACRO),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SPECTRA_MACRO) $(DETECTION_MACRO),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SPECTRA_MACRO) $(DETECTION_MACRO),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan
export DDM_CORE_WIDTH = 3304.32
export DDM_CORE_HEIGHT = 1651.86
export DDM_CHANNEL = 150
export DDM_HALO = 10
export DDM_EAST_STRIP = 160
export DDM_APB_ROOM = 60
export CORE_MARGIN = 17.5
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement and scan
# Routability-driven placement raises the target density to make up for the area it inflates when no filler
# area is left to remove, and had reached 0.81 with the target at the utilization (runs/17), so the target stays
# above the utilization and the raise is capped. Global placement stops at 5% overflow instead of 10%, because
# the overflow left at 10% gathered at the west edge in 100 um squares of up to 74%.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.70 -overflow 0.05
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DDM_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)place_post.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
# Leaf clusters of 40 um, because leaves of 60 um that the signal route lengthened reached 194 ps of clock slew at
# typical (runs/16), above the 150 ps allowed.
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# reports
export SKIP_REPORT_METRICS = 1

# routing
# Fill with filler cells only, because the decap cells break rule M1.b next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
