# Inhambane-DDM

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build/ddm
RESULTS := $(BUILD)/results/ihp-sg13g2/ddm/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/ddm/base
PLATFORM_DIR := $(ROOT)/$(BUILD)/platform/ihp-sg13g2
WITHDRAWN := RM_IHPSG13_1P_1024x64_c2_bm_bist
OPENROAD := openroad -no_init -no_splash -threads 4 -exit

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)

# Detailed routing stops after twelve passes at 12 threads, so that a run fits in a working day, followed by one round
# of antenna repair with eight passes of its own (flow/drt_antennas.tcl; diodes with a margin are placed at global
# routing, flow/grt_antennas.tcl). Whatever the passes leave is reported by the router and judged by the sign-off decks.
DRT_PASSES := 12
DRT_THREADS := 12
DRT_ANTENNA_PASSES := 8

# Timing repair after routing: repair_design, then setup and hold repair, then an incremental route. The stage times
# the extraction as sign-off does, with the capacitance scaled per corner (flow/eco.tcl, runs/19), so the margins cover
# only the estimates of the nets that the repair rebuilds.
ECO_REPAIR := 1
ECO_SETUP_MARGIN := 0.10
ECO_HOLD_MARGIN := 0.03
# The ECO's detailed routes reroute the whole block from their first pass, as the antenna round does (runs/20), and
# get more passes than the main route so that they end clean.
ECO_DRT_PASSES := 20
ECO_ANTENNA_PASSES := 20
ECO_ANTENNA_ROUNDS := 3
# Plan the rebuilt nets by a global route of the whole block without wires (flow/eco.tcl, runs/23).
ECO_PLAN := 1
# The second round scales the capacitance of its wire estimates by this factor on top of sign-off's corner scale
# (flow/eco_estimate.tcl), from the extracted against estimated capacitance of routed nets (runs/24).
ECO_ESTIMATE_SCALE := 1.3
# The third round repairs capacitance to 80% of the limit (flow/eco_margin.tcl, runs/24).
ECO_CAP_MARGIN := 20

# stage keys
# The flow reads ddm_func.sdc and ddm_ports.sdc; the keys have held ddm_shift.sdc too since it was written. The capture
# mode's SDC is read only by sign-off and the views, so it is left out and its changes rebuild no stage.
KEY_SDC := constraints/ddm_func.sdc constraints/ddm_ports.sdc constraints/ddm_shift.sdc
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
RTL_FILES := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
KIT_LIST := $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -type f -printf '%p %s %T@\n' | sort | sha256sum | cut -c1-16)
SETUP_KEY := $(call hash,flow/platform.sh)-$(KIT_LIST)
SYNTH_KEY := $(shell echo $(SETUP_KEY) $(call hash,design.json $(RTL_FILES) flow/config.mk flow/ddm_flow.sdc flow/unit_cells.tcl $(KEY_SDC)) '$(MAKEOVERRIDES)' | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell echo $(SYNTH_KEY) $(call hash,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/dft_config.tcl flow/macros.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/tapcell.tcl) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell echo $(FLOORPLAN_KEY) $(call hash,flow/post_global_place.tcl flow/read_capture.tcl flow/macro_inputs.tcl flow/place_ties.tcl flow/scan_stitch.tcl flow/place_post.tcl) | sha256sum | cut -c1-16)
CTS_KEY := $(shell echo $(PLACE_KEY) $(call hash,flow/post_cts.tcl) | sha256sum | cut -c1-16)
GRT_KEY := $(shell echo $(CTS_KEY) $(call hash,flow/grt_timing.tcl flow/scale_rc.tcl flow/grt_layers.tcl flow/fastroute.tcl flow/grt_antennas.tcl) | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell echo $(GRT_KEY) $(DRT_PASSES) $(DRT_THREADS) $(DRT_ANTENNA_PASSES) $(call hash,flow/drt_antennas.tcl) | sha256sum | cut -c1-16)
ECO_KEY := $(shell echo $(ROUTE_KEY) $(call hash,flow/eco.tcl flow/grt_layers.tcl flow/fastroute.tcl $(KEY_SDC)) repair-$(ECO_REPAIR)-$(ECO_SETUP_MARGIN)-$(ECO_HOLD_MARGIN)-$(ECO_ANTENNA_PASSES)-$(ECO_ANTENNA_ROUNDS)-$(ECO_DRT_PASSES)-plan-$(ECO_PLAN) | sha256sum | cut -c1-16)
# The second round repeats the ECO on the first round's output with the same settings.
ECO2_KEY := $(shell echo $(ECO_KEY) eco2 $(ECO_ESTIMATE_SCALE) $(call hash,flow/eco_estimate.tcl flow/scale_rc.tcl) | sha256sum | cut -c1-16)
ECO3_KEY := $(shell echo $(ECO2_KEY) eco3 $(ECO_CAP_MARGIN) $(call hash,flow/eco_margin.tcl) | sha256sum | cut -c1-16)
GDS_KEY := $(shell echo $(ECO3_KEY) | sha256sum | cut -c1-16)
STAGE := bash flow/stage.sh

.PHONY: setup synth floorplan place cts grt route eco eco2 eco3 gds check-place check-floorplan check-withdrawn early ci clean \
	bad-withdrawn bad-floorplan bad-place bad-routing density bad-density check-final signoff signoff-lock signoff-function signoff-mutants report-place picture picture-routed measure

-include tb/unit.mk
include tb/bench.mk
include flow/views.mk

setup:
	@$(STAGE) setup $(SETUP_KEY) bash flow/platform.sh $(PLATFORM_DIR) $(WITHDRAWN)
	scripts/check_withdrawn --platform $(PLATFORM_DIR)

synth: setup
	@$(STAGE) synth $(SYNTH_KEY) bash -c '$(FLOW) do-yosys-canonicalize do-yosys do-1_synth && \
		DDM_RESULTS=$(RESULTS) DDM_REPORTS=$(REPORTS) $(OPENROAD) flow/unit_cells.tcl'
	scripts/check_withdrawn $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb

floorplan: synth
	@$(STAGE) floorplan $(FLOORPLAN_KEY) $(FLOW) do-floorplan
	scripts/check_withdrawn $(RESULTS)/2_floorplan.odb

place: floorplan
	@$(STAGE) place $(PLACE_KEY) bash -c '$(FLOW) do-place do-3_6_place_repair_timing && \
		cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb'
	scripts/check_withdrawn $(RESULTS)/3_place.odb

cts: place
	@$(STAGE) cts $(CTS_KEY) $(FLOW) do-cts
	scripts/check_withdrawn $(RESULTS)/4_cts.odb

grt: cts
	@PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/grt_timing.tcl POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/grt_antennas.tcl \
		$(STAGE) grt $(GRT_KEY) $(FLOW) do-5_1_grt
	scripts/check_withdrawn $(RESULTS)/5_1_grt.odb

route: grt
	@$(STAGE) route $(ROUTE_KEY) $(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		DETAILED_ROUTE_END_ITERATION=$(DRT_PASSES) NUM_CORES=$(DRT_THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
		POST_DETAIL_ROUTE_TCL=$(ROOT)/flow/drt_antennas.tcl DDM_ANTENNA_PASSES=$(DRT_ANTENNA_PASSES)
	scripts/check_withdrawn $(RESULTS)/5_route.odb

# timing ECO on the routed block, written as the filled database that the final report reads
ECO := ECO_PLATFORM=$(PLATFORM_DIR) ECO_IN=$(RESULTS)/5_route.odb ECO_OUT=$(RESULTS)/6_1_fill.odb \
	ECO_WORK=$(REPORTS)/eco ECO_SDC=constraints/ddm_func.sdc ECO_LAYERS=flow/grt_layers.tcl \
	ECO_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DRT_PASSES=$(ECO_DRT_PASSES) ECO_ANTENNA_PASSES=$(ECO_ANTENNA_PASSES) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_PLAN=$(ECO_PLAN) ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" ECO_REPAIR=$(ECO_REPAIR) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# The steps of one ECO round, as the body of its stage: $(1) stage name, $(2) its key, $(3) its environment, $(4) its
# script. The extraction, the repair and the plan are stages of their own under the round's key, each of which
# forgets the steps after it when it runs, so that a round cut off in its route starts again at the route.
define eco_steps
STAGE_FORGET="$(1).repair $(1).plan" $(STAGE) $(1).extract $(2)-extract \
	env $(3) ECO_STEP=extract openroad -no_init -no_splash -threads 8 -exit $(4) && \
	STAGE_FORGET="$(1).plan" $(STAGE) $(1).repair $(2)-repair \
	env $(3) ECO_STEP=repair openroad -no_init -no_splash -threads 8 -exit $(4) && \
	{ [ $(ECO_PLAN) = 0 ] || $(STAGE) $(1).plan $(2)-plan \
	env $(3) ECO_STEP=plan openroad -no_init -no_splash -threads 8 -exit $(4); } && \
	$(3) ECO_STEP=route openroad -no_init -no_splash -threads $(DRT_THREADS) -exit $(4)
endef

eco: route
	@$(STAGE) eco $(ECO_KEY) bash -c '$(call eco_steps,eco,$(ECO_KEY),$(ECO),flow/eco.tcl) && \
		cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc'
	scripts/check_withdrawn $(RESULTS)/6_1_fill.odb

# A later ECO round: $(1) stage name, $(2) the stage before it, $(3) its work folder, $(4) its key, $(5) its
# environment, $(6) its script. Its input is the earlier round's database, kept in its work folder under the earlier
# round's key, so that the round can run again alone; it then writes the filled database in its place.
define eco_round
	@mkdir -p $(3)
	@if [ "$$(cat $(3)/input.key 2>/dev/null)" != "$$(cat $(BUILD)/keys/$(2))" ]; then \
		cp $(RESULTS)/6_1_fill.odb $(3)/input.odb && cat $(BUILD)/keys/$(2) > $(3)/input.key; fi
	@$(STAGE) $(1) $(4) bash -c '$(call eco_steps,$(1),$(4),$(5),$(6))'
	scripts/check_withdrawn $(RESULTS)/6_1_fill.odb
endef

# A second ECO round on the first round's output. The first round repairs on estimates for the nets it rebuilds, and
# on the route of 15ed508 those read 0.53 ns better than the same nets routed (+0.101 ns estimated, -0.426 ns after
# its reroute, runs/23); the second round starts from the first round's extraction, so its estimates cover only the
# few nets it changes itself, and those at ECO_ESTIMATE_SCALE (flow/eco_estimate.tcl). Its input is the first round's
# database (eco_round below).
ECO2_WORK := $(REPORTS)/eco2
ECO2 = $(ECO) ECO_IN=$(ECO2_WORK)/input.odb ECO_WORK=$(ECO2_WORK) ECO_ESTIMATE_SCALE=$(ECO_ESTIMATE_SCALE)
eco2: eco
	$(call eco_round,eco2,eco,$(ECO2_WORK),$(ECO2_KEY),$(ECO2),flow/eco_estimate.tcl)

# A third round on the second round's output, the same in all but repair_design, which keeps capacitance at
# (100 - ECO_CAP_MARGIN)% of the limit (flow/eco_margin.tcl). The second round of the release run left one net at
# 0.330 pF against 0.30 pF (runs/24).
ECO3_WORK := $(REPORTS)/eco3
ECO3 = $(ECO) ECO_IN=$(ECO3_WORK)/input.odb ECO_WORK=$(ECO3_WORK) ECO_ESTIMATE_SCALE=$(ECO_ESTIMATE_SCALE) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)
eco3: eco2
	$(call eco_round,eco3,eco2,$(ECO3_WORK),$(ECO3_KEY),$(ECO3),flow/eco_margin.tcl)

gds: eco3
	@$(STAGE) gds $(GDS_KEY) $(FLOW) do-6_final.sdc do-6_report do-gds
	scripts/check_withdrawn $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v

# post-place checks
MODE_SDC := constraints/ddm_func.sdc constraints/ddm_shift.sdc constraints/ddm_capture.sdc
PLACED_ODB := $(RESULTS)/3_place.odb

check-place:
	@for sdc in $(MODE_SDC); do \
		echo "check-place: $$sdc"; \
		DDM_ODB=$(PLACED_ODB) DDM_SDC=$$sdc DDM_PLATFORM=$(PLATFORM_DIR) \
			$(OPENROAD) flow/check_place.tcl || exit 1; \
	done

# Cell density by 100 um square after placement. The bar is about 70%, written as 72% because repair and
# legalization add about one point to the worst square that global placement leaves at 69.9%. The squares that
# failed pin access on Metal2 stood at 80 to 93% (runs/17).
DENSITY_ODB ?= $(PLACED_ODB)
DENSITY_MAX ?= 0.72

density:
	DENSITY_ODB=$(DENSITY_ODB) DENSITY_SQUARE=100 DENSITY_MAX=$(DENSITY_MAX) $(OPENROAD) scripts/density_map.tcl

bad-density:
	@mkdir -p $(BAD)
	@$(MAKE) --no-print-directory density DENSITY_MAX=0.30 > $(BAD)/density.log 2>&1; status=$$?; tail -n 3 $(BAD)/density.log; \
		test $$status -ne 0 && grep -q 'density: FAIL .* squares above 30%' $(BAD)/density.log

# Timing of the global route on sign-off's corner scale, one corner per session. On a database without global
# routes it must fail.
GRT_ODB ?= $(RESULTS)/5_1_grt.odb
GRT_OUT ?= $(REPORTS)/grt_timing
GRT_ENV = GRT_ODB=$(GRT_ODB) GRT_PLATFORM=$(PLATFORM_DIR) GRT_SDC=constraints/ddm_func.sdc GRT_OUT=$(GRT_OUT)

report-grt:
	@set -o pipefail; for corner in slow fast; do \
		$(GRT_ENV) GRT_CORNER=$$corner $(OPENROAD) scripts/grt_timing.tcl | grep -v '^\[' || exit 1; \
	done

bad-report-grt:
	@mkdir -p $(BAD)
	@$(MAKE) --no-print-directory report-grt GRT_ODB=$(PLACED_ODB) GRT_OUT=$(BAD)/grt_timing > $(BAD)/report_grt.log 2>&1; \
		status=$$?; grep "report-grt: FAIL" $(BAD)/report_grt.log; \
		test $$status -ne 0 && grep -q 'report-grt: FAIL .*3_place.odb has no global routes' $(BAD)/report_grt.log

report-place:
	DDM_ODB=$(PLACED_ODB) DDM_SDC=constraints/ddm_func.sdc DDM_PLATFORM=$(PLATFORM_DIR) \
		DDM_REPORT=$(REPORTS)/3_place_timing.txt $(OPENROAD) flow/report_place.tcl

# clock insertion, skew, utilization and SRAM path slack, one corner per session
MEASURE_ODB := $(RESULTS)/4_cts.odb

measure:
	@for corner in slow fast; do \
		MEASURE_CORNER=$$corner MEASURE_PLATFORM=$(PLATFORM_DIR) MEASURE_ODB=$(MEASURE_ODB) \
		MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/ddm.spef) \
		MEASURE_SDC=constraints/ddm_func.sdc $(OPENROAD) scripts/measure.tcl || exit 1; \
	done

# layout picture of the placed block for the README
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=$(BUILD)/placed.png PICTURE_RESOLUTION=2.5 \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	magick $(BUILD)/placed.png -resize 50% -colors 32 doc/img/placed.png

# layout picture of the routed block, with its signal and clock wires
picture-routed:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=$(BUILD)/routed.png PICTURE_RESOLUTION=2.5 PICTURE_NETS=1 \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	magick $(BUILD)/routed.png -resize 50% -colors 64 doc/img/routed.png

check-floorplan:
	scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --config flow/config.mk

check-withdrawn:
	scripts/check_withdrawn --platform $(PLATFORM_DIR) $(RESULTS)

early:
	signoff run signoff/ddm.toml --early $(PLACED_ODB) -j 4

# scan shift on the placed netlist, reset X-propagation on the RTL
.PHONY: scan-shift xprop bad-scan bad-xprop
SCAN_ODB := $(PLACED_ODB)

scan-shift:
	scripts/scan_shift --odb $(SCAN_ODB) --platform $(PLATFORM_DIR) --out build/scan_shift

xprop:
	scripts/xprop_reset --out build/xprop

# checks on bad inputs, each expected to fail
BAD := build/ci/bad

bad-withdrawn:
	@mkdir -p $(BAD)
	@printf 'module ddm;\n  %s u_spare ();\nendmodule\n' $(WITHDRAWN) > $(BAD)/withdrawn.v
	@! scripts/check_withdrawn $(BAD)/withdrawn.v

bad-floorplan:
	@mkdir -p $(BAD)
	@sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk > $(BAD)/config.mk
	@! scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --config $(BAD)/config.mk

bad-place:
	@mkdir -p $(BAD)
	@cp constraints/ddm_ports.sdc $(BAD)/
	@{ cat constraints/ddm_func.sdc; echo 'set_false_path -hold -to [get_ports no_such_port]'; } > $(BAD)/ddm_func.sdc
	@! DDM_ODB=$(PLACED_ODB) DDM_SDC=$(BAD)/ddm_func.sdc DDM_PLATFORM=$(PLATFORM_DIR) $(OPENROAD) flow/check_place.tcl

# Open one scan link, then swap two. A swap within one chain leaves a loop off
# every chain, and a swap across chains starts each on the other's input.
BAD_SCAN := build/scan_shift/bad

bad-scan:
	@rm -rf $(BAD_SCAN) && mkdir -p $(BAD_SCAN)
	@DDM_ODB=$(SCAN_ODB) DDM_NETLIST=$(BAD_SCAN)/ddm.v $(OPENROAD) scripts/scan_shift_netlist.tcl
	@scripts/scan_shift_mutate $(BAD_SCAN)/ddm.v $(BAD_SCAN)/open.v --open 5000
	@scripts/scan_shift --netlist $(BAD_SCAN)/open.v --platform $(PLATFORM_DIR) --out $(BAD_SCAN)/open \
		> $(BAD_SCAN)/open.log 2>&1; status=$$?; cat $(BAD_SCAN)/open.log; \
		test $$status -ne 0 && grep -q 'has no SCD link' $(BAD_SCAN)/open.log
	@scripts/scan_shift_mutate $(BAD_SCAN)/ddm.v $(BAD_SCAN)/swap.v --swap 1000 9000
	@scripts/scan_shift --netlist $(BAD_SCAN)/swap.v --platform $(PLATFORM_DIR) --out $(BAD_SCAN)/swap \
		> $(BAD_SCAN)/swap.log 2>&1; status=$$?; cat $(BAD_SCAN)/swap.log; \
		test $$status -ne 0 && grep -qE 'starts at scan_in|on no chain' $(BAD_SCAN)/swap.log

# drop the reset of out_valid from a copy of the RTL and expect it to stay unknown
BAD_XPROP := build/xprop/bad

bad-xprop:
	@rm -rf $(BAD_XPROP) && mkdir -p $(BAD_XPROP)
	@cp -r design.json rtl $(BAD_XPROP)/
	@sed -i "/^      out_valid <= 1'b0;$$/d" $(BAD_XPROP)/rtl/ddm_extract.sv
	@! cmp -s rtl/ddm_extract.sv $(BAD_XPROP)/rtl/ddm_extract.sv
	@scripts/xprop_reset --root $(BAD_XPROP) --out $(BAD_XPROP)/run > $(BAD_XPROP)/run.log 2>&1; \
		status=$$?; cat $(BAD_XPROP)/run.log; \
		test $$status -ne 0 && grep -q 'unknown out_valid' $(BAD_XPROP)/run.log

# checks on the final database: floorplan, scan and signal layers, and the withdrawn shape
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_DEF := $(RESULTS)/6_final.def

check-final:
	scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.odb --placed $(FINAL_ODB) --config flow/config.mk \
		--routed-def $(FINAL_DEF)
	scripts/check_withdrawn --platform $(PLATFORM_DIR) $(RESULTS)/6_final.v $(FINAL_DEF) $(FINAL_ODB)

# a signal wire on TopMetal1 must fail the layer check
bad-routing:
	@mkdir -p $(BAD)
	@printf 'VERSION 5.8 ;\nDESIGN ddm ;\nNETS 1 ;\n- stray ( PIN out_valid )\n  + ROUTED TopMetal1 ( 0 0 ) ( 1000 0 ) ;\nEND NETS\nEND DESIGN\n' > $(BAD)/routed.def
	@scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) --config flow/config.mk \
		--routed-def $(BAD)/routed.def > $(BAD)/routing.log 2>&1; status=$$?; cat $(BAD)/routing.log; \
		test $$status -ne 0 && grep -q 'FAIL signal wires stay on Metal1 to Metal5' $(BAD)/routing.log

# The flow's timing of a routed database against the sign-off command's, path by path. The sign-off timing comes
# from its own run, 'signoff run signoff/ddm.toml --only slack -j 4 --out $(CORR_SIGNOFF)', on the same database.
.PHONY: timing-correlation correlation-spef correlation-case bad-correlation
CORR_ODB ?= $(FINAL_ODB)
CORR_SPEF ?= $(REPORTS)/eco/before.spef
CORR_OTHER_SPEF ?=
CORR_CORNER ?= slow
CORR_SIGNOFF ?= build/signoff/slack
CORR_OUT ?= build/correlation/$(CORR_CORNER)
CORR_COUNT ?= 20
CORR_VIEW = $(CORR_SIGNOFF)/timing/func/$(if $(filter fast,$(CORR_CORNER)),fast_1p32V_m40C,slow_1p08V_125C)
CORR_ENV = CORR_PLATFORM=$(PLATFORM_DIR) CORR_SDC=constraints/ddm_func.sdc CORR_CORNER=$(CORR_CORNER)
CORR_COMPARE = --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN)
CORR_CASE := tests/cases/correlation

timing-correlation:
	@test -f $(CORR_VIEW)/sta.tsv || { echo "correlation: FAIL no sign-off timing in $(CORR_VIEW)"; exit 1; }
	@rm -rf $(CORR_OUT) && mkdir -p $(CORR_OUT)
	@scripts/timing_correlation endpoints --signoff-slacks $(CORR_VIEW)/sta.tsv --count $(CORR_COUNT) \
		--out $(CORR_OUT)/signoff_endpoints.txt
	@echo "correlation: flow session"
	@$(CORR_ENV) CORR_SESSION=flow CORR_ODB=$(CORR_ODB) CORR_SPEF=$(CORR_SPEF) CORR_OTHER_SPEF=$(CORR_OTHER_SPEF) \
		CORR_OUT=$(CORR_OUT)/flow CORR_ENDPOINTS=$(CORR_OUT)/signoff_endpoints.txt $(OPENROAD) scripts/timing_correlation.tcl
	@scripts/timing_correlation endpoints --signoff-slacks $(CORR_VIEW)/sta.tsv --count $(CORR_COUNT) \
		--report $(CORR_OUT)/flow/paths.rpt --out $(CORR_OUT)/endpoints.txt
	@echo "correlation: single session on sign-off's database and parasitics"
	@$(CORR_ENV) CORR_SESSION=single CORR_ODB=$(CORR_SIGNOFF)/layout/final.odb CORR_OTHER_SPEF= \
		CORR_SPEF=$(CORR_SIGNOFF)/parasitics/$(notdir $(CORR_VIEW)).spef CORR_OUT=$(CORR_OUT)/signoff \
		CORR_ENDPOINTS=$(CORR_OUT)/endpoints.txt $(OPENROAD) scripts/timing_correlation.tcl
	scripts/timing_correlation compare --flow $(CORR_OUT)/flow --replica $(CORR_OUT)/signoff --signoff $(CORR_SIGNOFF) \
		--corner $(CORR_CORNER) --count $(CORR_COUNT) $(CORR_COMPARE) --out $(CORR_OUT)/correlation.txt

# The flow's SPEF with the capacitance unit of each of sign-off's corner SPEFs, for a flow session on sign-off's RC.
CORR_SCALED ?= build/correlation/spef

correlation-spef:
	@mkdir -p $(CORR_SCALED)
	@grep -qx '\*C_UNIT 1 PF' $(CORR_SPEF) || { echo "correlation: FAIL $(CORR_SPEF) is not in plain picofarads"; exit 1; }
	@for pair in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
		unit=$$(grep -m1 '^\*C_UNIT' $(CORR_SIGNOFF)/parasitics/$${pair%%:*}.spef) || exit 1; \
		sed "0,/^\*C_UNIT 1 PF$$/s//$$unit/" $(CORR_SPEF) > $(CORR_SCALED)/$${pair#*:}.spef; \
		echo "correlation: $(CORR_SCALED)/$${pair#*:}.spef with $$unit from $${pair%%:*}"; \
	done

# the committed excerpt of the slow-corner run must line up
correlation-case:
	scripts/timing_correlation compare --flow $(CORR_CASE)/flow --replica $(CORR_CASE)/replica \
		--signoff $(CORR_CASE)/signoff --corner slow --count 3 $(CORR_COMPARE)

# A truncated report, a missing hold report and an endpoint missing from sign-off's table must each fail it.
BAD_CORR := $(BAD)/correlation
BAD_CORR_VIEW := $(BAD_CORR)/signoff/timing/func/slow_1p08V_125C
BAD_CORR_RUN = scripts/timing_correlation compare --flow $(BAD_CORR)/flow --replica $(BAD_CORR)/replica \
	--signoff $(BAD_CORR)/signoff --corner slow --count 3 > $(BAD_CORR)/$(1).log 2>&1; status=$$?; \
	cat $(BAD_CORR)/$(1).log; test $$status -ne 0 && grep -q '$(2)' $(BAD_CORR)/$(1).log

bad-correlation:
	@rm -rf $(BAD_CORR) && mkdir -p $(BAD) && cp -r $(CORR_CASE) $(BAD_CORR)
	@awk '/data arrival time/ { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= last; n++) print line[n] }' \
		$(CORR_CASE)/flow/paths.rpt > $(BAD_CORR)/flow/paths.rpt
	@$(call BAD_CORR_RUN,truncated,FAIL .*paths.rpt: path [0-9]* .*no slack line)
	@cp $(CORR_CASE)/flow/paths.rpt $(BAD_CORR)/flow/paths.rpt && rm $(BAD_CORR_VIEW)/hold.rpt
	@$(call BAD_CORR_RUN,no_hold,FAIL .*hold.rpt: report missing)
	@cp $(CORR_CASE)/signoff/timing/func/slow_1p08V_125C/hold.rpt $(BAD_CORR_VIEW)/
	@grep -v 'ahead_score\[23\]' $(CORR_CASE)/signoff/timing/func/slow_1p08V_125C/sta.tsv > $(BAD_CORR_VIEW)/sta.tsv
	@$(call BAD_CORR_RUN,unmatched,FAIL setup endpoint u_resolver/ahead_score\[23\].*not in sign-off)

# The global route's antenna estimate against the detailed route's check, net by net, with the flow's margin pass
# repeated on the same guides. The case is an excerpt of eight flagged nets and runs without a routed database.
.PHONY: antenna-gap antenna-gap-case bad-antenna-gap
GAP_GRT_ODB ?= $(RESULTS)/5_1_grt.odb
GAP_ROUTE_ODB ?= $(RESULTS)/5_2_route_main.odb
GAP_LOG ?= $(REPORTS)/drt_antennas_main.log
GAP_ROUTE_LOG ?= $(BUILD)/logs/ihp-sg13g2/ddm/base/5_2_route.log
GAP_OUT ?= build/antenna_gap
GAP_MARGIN ?= 30
GAP_ENV = GAP_OUT=$(GAP_OUT) GAP_GRT_ODB=$(GAP_GRT_ODB) GAP_ROUTE_ODB=$(GAP_ROUTE_ODB) GAP_LAYERS=flow/grt_layers.tcl \
	GAP_MARGIN=$(GAP_MARGIN)
GAP_CASE := tests/cases/antenna_gap
GAP_CASE_NETS := 8

antenna-gap:
	@for path in $(GAP_GRT_ODB) $(GAP_ROUTE_ODB) $(GAP_LOG) $(GAP_ROUTE_LOG); do \
		test -f $$path || { echo "antenna-gap: FAIL $$path is missing"; exit 1; }; \
	done
	@rm -rf $(GAP_OUT) && mkdir -p $(GAP_OUT)
	scripts/antenna_gap nets --log $(GAP_LOG) --route-log $(GAP_ROUTE_LOG) --out $(GAP_OUT)/nets.txt
	$(GAP_ENV) GAP_STEP=estimate $(OPENROAD) scripts/antenna_gap.tcl
	$(GAP_ENV) GAP_STEP=route $(OPENROAD) scripts/antenna_gap.tcl
	set -o pipefail; $(GAP_ENV) GAP_STEP=margin $(OPENROAD) scripts/antenna_gap.tcl | tee $(GAP_OUT)/margin_session.log
	scripts/antenna_gap compare --log $(GAP_LOG) --route-log $(GAP_ROUTE_LOG) --dir $(GAP_OUT) --margin $(GAP_MARGIN) \
		--population --summary $(GAP_OUT)/antenna_gap.txt

antenna-gap-case:
	@mkdir -p $(BAD)
	scripts/antenna_gap compare --log $(GAP_CASE)/drt_antennas_main.log --dir $(GAP_CASE) --violated-nets $(GAP_CASE_NETS) \
		--margin $(GAP_MARGIN) --population --summary build/ci/antenna_gap_case.txt

# A report cut inside a record, a line that is no part of the report and a report short of one net must each fail it.
BAD_GAP := $(BAD)/antenna_gap
BAD_GAP_RUN = scripts/antenna_gap compare --log $(BAD_GAP)/drt_antennas_main.log --dir $(BAD_GAP) \
	--violated-nets $(GAP_CASE_NETS) --summary $(BAD_GAP)/$(1).txt > $(BAD_GAP)/$(1).log 2>&1; status=$$?; \
	cat $(BAD_GAP)/$(1).log; test $$status -ne 0 && grep -q '$(2)' $(BAD_GAP)/$(1).log

bad-antenna-gap:
	@rm -rf $(BAD_GAP) && mkdir -p $(BAD) && cp -r $(GAP_CASE) $(BAD_GAP)
	@head -n -3 $(GAP_CASE)/drt_antennas_main.log > $(BAD_GAP)/drt_antennas_main.log
	@$(call BAD_GAP_RUN,truncated,FAIL .*drt_antennas_main.log:[0-9]*: .* ends before its ratios)
	@sed '5a [WARNING ANT-0013] No THICKNESS is provided for layer Metal2.' $(GAP_CASE)/drt_antennas_main.log \
		> $(BAD_GAP)/drt_antennas_main.log
	@$(call BAD_GAP_RUN,unparsed,FAIL .*drt_antennas_main.log:6: unparsed line)
	@awk '/^Net: / { count++ } count < $(GAP_CASE_NETS)' $(GAP_CASE)/drt_antennas_main.log > $(BAD_GAP)/drt_antennas_main.log
	@$(call BAD_GAP_RUN,short,FAIL .*7 violated nets, the router counted 8)

# the whole flow to GDS, the hand-off views, the project's own checks, the read-port bench (the rebanked reads and
# every gate's first header against the model, cycle for cycle) and the sign-off command
signoff: gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory read-port
	$(MAKE) --no-print-directory check-final
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB)
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory measure MEASURE_ODB=$(FINAL_ODB) MEASURE_SPEF_DIR=$(BUILD)/views
	signoff run signoff/ddm.toml --record -j 12

# continuous integration: every step runs, and the last line counts them
CI_STEPS := \
	lock:signoff-lock \
	function:signoff-function \
	mutants:signoff-mutants \
	unit:unit \
	read-port:read-port \
	xprop:xprop \
	place:place \
	check-place:check-place \
	density:density \
	scan-shift:scan-shift \
	early:early \
	check-floorplan:check-floorplan \
	check-withdrawn:check-withdrawn \
	bad-withdrawn:bad-withdrawn \
	bad-floorplan:bad-floorplan \
	bad-place:bad-place \
	bad-scan:bad-scan \
	bad-xprop:bad-xprop \
	bad-routing:bad-routing \
	bad-views:bad-views \
	bad-density:bad-density \
	bad-report-grt:bad-report-grt \
	bad-bench:bad-bench \
	bad-unit-gate-info:bad-unit-gate-info \
	bad-unit-input:bad-unit-input \
	bad-snapshot:bad-snapshot \
	bad-list-high:bad-list-high \
	correlation-case:correlation-case \
	bad-correlation:bad-correlation \
	antenna-gap-case:antenna-gap-case \
	bad-antenna-gap:bad-antenna-gap

signoff-lock:
	signoff lock

signoff-function:
	signoff run signoff/ddm.toml --only lock,design,bench --out build/signoff/function

signoff-mutants:
	signoff run signoff/ddm.toml --only coverage,mutants -j 4 --out build/signoff/mutants

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		name=$${step%%:*}; target=$${step#*:}; \
		if [ $$target = unit ] && ! $(MAKE) -n unit >/dev/null 2>&1; then \
			echo "ci: $$name has no target, counted as failed"; failed=$$((failed + 1)); continue; \
		fi; \
		echo "ci: $$name"; \
		if $(MAKE) --no-print-directory $$target; then \
			echo "ci: $$name passed"; passed=$$((passed + 1)); \
		else \
			echo "ci: $$name FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
