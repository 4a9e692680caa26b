# Hand-off views of the routed block

.PHONY: views bad-views

VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_DEF ?= $(RESULTS)/6_final.def
VIEWS_OUT ?= $(BUILD)/views
VIEWS_PLATFORM ?= $(PLATFORM_DIR)
VIEWS_ESTIMATE ?= 0
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift capture
VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
	VIEWS_CONSTRAINTS=constraints VIEWS_ESTIMATE=$(VIEWS_ESTIMATE)
STA := sta -no_init -no_splash -threads 4 -exit
PYTHON_EXE ?= python3

# Block views, one extraction, one session per corner, one per mode for the stand-alone SDC, then the checks: the
# withdrawn shape, a fresh session that reads everything back, and a fresh OpenSTA per mode and corner on the
# hand-off files alone. VIEWS_ESTIMATE=1 puts placement estimates in place of extraction, for trials on an unrouted
# database only.
views:
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	@echo "views: block"
	@$(VIEWS_ENV) VIEWS_GDS=$(VIEWS_GDS) $(OPENROAD) flow/views_block.tcl
	@if [ "$(VIEWS_ESTIMATE)" = 1 ]; then \
		echo "views: placement estimate"; \
		$(VIEWS_ENV) $(OPENROAD) flow/views_estimate.tcl || exit 1; \
	fi
	@echo "views: parasitics"
	@$(VIEWS_ENV) $(OPENROAD) flow/views_spef.tcl
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: $$corner corner"; \
		$(VIEWS_ENV) VIEWS_CORNER=$$corner $(OPENROAD) flow/views_corner.tcl || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
		echo "views: $$mode constraints"; \
		$(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNERS="$(VIEWS_CORNERS)" $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done
	@echo "views: withdrawn shape"
	@PYTHON_EXE=$(PYTHON_EXE) scripts/check_withdrawn --gds $(VIEWS_OUT)/ddm.gds --cells-out $(VIEWS_OUT)/work/ddm_gds_cells.txt \
		$(addprefix $(VIEWS_OUT)/,ddm.lef ddm.v ddm_pg.v ddm.spef $(VIEWS_CORNERS:%=ddm_%.lib) $(VIEWS_MODES:%=ddm_%.sdc)) \
		$(VIEWS_DEF)
	@echo "views: check"
	@$(VIEWS_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" $(OPENROAD) flow/views_check.tcl
	@for mode in $(VIEWS_MODES); do \
		for corner in $(VIEWS_CORNERS); do \
			echo "views: stand-alone $$mode constraints, $$corner corner"; \
			VIEWS_DIR=$(VIEWS_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				VIEWS_REFERENCE=$(VIEWS_OUT)/work/sdc $(STA) flow/views_sdc_check.tcl > $(VIEWS_OUT)/work/sdc_$${mode}_$$corner.log 2>&1; \
			status=$$?; grep '^views: ' $(VIEWS_OUT)/work/sdc_$${mode}_$$corner.log; \
			test $$status -eq 0 && grep -q '^views: PASS' $(VIEWS_OUT)/work/sdc_$${mode}_$$corner.log || exit 1; \
		done; \
	done
	@find $(VIEWS_OUT) -maxdepth 1 -type f -printf '%12s  %p\n' | sort -k2

# An unrouted database must stop the extraction, a missing macro Liberty file its corner, a GDS cell of the withdrawn
# shape the withdrawn check, a hand-off SDC that sources a file or lacks a command the stand-alone check, and an
# abstract with whole-block or missing obstructions on the top layers or without an input pin's antenna figures, a
# signal wire on TopMetal1, a supply netlist short of one instance, a fast timing model with the slow corner's
# delays or a model with an output arc that does not parse the views check.
BAD_VIEWS ?= $(BAD)/views
BAD_VIEWS_ODB ?= $(PLACED_ODB)
BAD_VIEWS_LIB := RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
BAD_VIEWS_ENV = VIEWS_ODB=$(BAD_VIEWS_ODB) VIEWS_CONSTRAINTS=constraints VIEWS_ESTIMATE=0
BAD_SDC = $(BAD_VIEWS)/sdc
BAD_SDC_ENV = VIEWS_ODB=$(BAD_VIEWS_ODB) VIEWS_DIR=$(BAD_SDC)/views VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
	VIEWS_CONSTRAINTS=constraints VIEWS_ESTIMATE=1
BAD_SDC_CHECK = VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_REFERENCE=$(BAD_SDC)/views/work/sdc \
	$(STA) flow/views_sdc_check.tcl
BAD_VIEWS_CHECK = VIEWS_ODB=$(BAD_VIEWS_ODB) VIEWS_CORNERS=slow VIEWS_MODES=func $(OPENROAD) flow/views_check.tcl
# top cell ddm holding one empty cell of each name given after the file
WRITE_GDS = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell("ddm"); \
	[top.insert(db.CellInstArray(layout.create_cell(name).cell_index(), db.Trans())) for name in sys.argv[2:]]; \
	layout.write(sys.argv[1])'

bad-views:
	@rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)/platform/lib
	@echo "bad-views: unrouted database"
	@! $(BAD_VIEWS_ENV) VIEWS_DIR=$(BAD_VIEWS)/unrouted VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
		$(OPENROAD) flow/views_spef.tcl > $(BAD_VIEWS)/unrouted.log 2>&1
	@cat $(BAD_VIEWS)/unrouted.log
	@grep -q 'views: FAIL .* has no routed signal nets' $(BAD_VIEWS)/unrouted.log
	@echo "bad-views: missing fast Liberty file"
	@ln -s $(abspath $(VIEWS_PLATFORM))/setRC.tcl $(abspath $(VIEWS_PLATFORM))/rcx_patterns.rules $(BAD_VIEWS)/platform/
	@ln -s $(abspath $(VIEWS_PLATFORM))/lib/*.lib $(BAD_VIEWS)/platform/lib/
	@rm $(BAD_VIEWS)/platform/lib/$(BAD_VIEWS_LIB)
	@! $(BAD_VIEWS_ENV) VIEWS_DIR=$(BAD_VIEWS)/no_lib VIEWS_PLATFORM=$(BAD_VIEWS)/platform VIEWS_CORNER=fast \
		$(OPENROAD) flow/views_corner.tcl > $(BAD_VIEWS)/no_lib.log 2>&1
	@cat $(BAD_VIEWS)/no_lib.log
	@grep -q 'views: FAIL no fast Liberty view: .*$(BAD_VIEWS_LIB) is missing' $(BAD_VIEWS)/no_lib.log
	@echo "bad-views: withdrawn shape in the GDS"
	@$(WRITE_GDS) $(BAD_VIEWS)/withdrawn.gds sg13g2_buf_4 $(WITHDRAWN)
	@! PYTHON_EXE=$(PYTHON_EXE) scripts/check_withdrawn --gds $(BAD_VIEWS)/withdrawn.gds > $(BAD_VIEWS)/withdrawn.log 2>&1
	@cat $(BAD_VIEWS)/withdrawn.log
	@grep -q 'check_withdrawn: FAIL .*withdrawn.gds: cell $(WITHDRAWN)$$' $(BAD_VIEWS)/withdrawn.log
	@# The placed block has no clock tree, so its slack means nothing here, and the check only compares the two sessions.
	@echo "bad-views: stand-alone SDC on the placed block with placement estimates"
	@mkdir -p $(BAD_SDC)/views $(BAD_SDC)/source $(BAD_SDC)/missing
	@$(WRITE_GDS) $(BAD_SDC)/ddm.gds
	@$(BAD_SDC_ENV) VIEWS_GDS=$(BAD_SDC)/ddm.gds $(OPENROAD) flow/views_block.tcl > $(BAD_SDC)/block.log 2>&1 || \
		{ cat $(BAD_SDC)/block.log; exit 1; }
	@$(BAD_SDC_ENV) $(OPENROAD) flow/views_estimate.tcl > $(BAD_SDC)/estimate.log 2>&1 || { cat $(BAD_SDC)/estimate.log; exit 1; }
	@$(BAD_SDC_ENV) $(OPENROAD) flow/views_spef.tcl > $(BAD_SDC)/spef.log 2>&1 || { cat $(BAD_SDC)/spef.log; exit 1; }
	@$(BAD_SDC_ENV) VIEWS_MODE=func VIEWS_CORNERS=slow $(OPENROAD) flow/views_sdc.tcl > $(BAD_SDC)/sdc.log 2>&1 || \
		{ cat $(BAD_SDC)/sdc.log; exit 1; }
	@grep '^views: ' $(BAD_SDC)/sdc.log
	@VIEWS_DIR=$(BAD_SDC)/views $(BAD_SDC_CHECK) > $(BAD_SDC)/good.log 2>&1; status=$$?; grep '^views: ' $(BAD_SDC)/good.log; \
		test $$status -eq 0
	@for case in source missing; do ln -s $(abspath $(BAD_SDC))/views/ddm.v $(abspath $(BAD_SDC))/views/ddm.spef $(BAD_SDC)/$$case/; done
	@sed '1a source /opt/signoff/sdc.tcl' $(BAD_SDC)/views/ddm_func.sdc > $(BAD_SDC)/source/ddm_func.sdc
	@! VIEWS_DIR=$(BAD_SDC)/source $(BAD_SDC_CHECK) > $(BAD_SDC)/source.log 2>&1
	@grep '^views: ' $(BAD_SDC)/source.log
	@grep -q 'views: FAIL ddm_func.sdc line 2 calls source, so it does not stand alone' $(BAD_SDC)/source.log
	@sed '0,/^set_max_delay /{/^set_max_delay /d}' $(BAD_SDC)/views/ddm_func.sdc > $(BAD_SDC)/missing/ddm_func.sdc
	@! cmp -s $(BAD_SDC)/views/ddm_func.sdc $(BAD_SDC)/missing/ddm_func.sdc
	@! VIEWS_DIR=$(BAD_SDC)/missing $(BAD_SDC_CHECK) > $(BAD_SDC)/missing.log 2>&1
	@grep '^views: ' $(BAD_SDC)/missing.log
	@grep -q 'views: FAIL ddm_func.sdc sets other constraints than constraints/ddm_func.sdc on the block, with [1-9][0-9]* written commands missing' \
		$(BAD_SDC)/missing.log
	@echo "bad-views: abstract and supply netlist of the placed block"
	@VIEWS_PARTS="abstract netlist" VIEWS_DIR=$(BAD_SDC)/views $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/good.log 2>&1; status=$$?; \
		grep '^views: ' $(BAD_VIEWS)/good.log; test $$status -eq 0
	@echo "bad-views: abstract with the whole-block obstructions of write_abstract_lef"
	@mkdir -p $(BAD_VIEWS)/abstract $(BAD_VIEWS)/netlist
	@cp $(BAD_SDC)/views/work/ddm_bloated.lef $(BAD_VIEWS)/abstract/ddm.lef
	@! VIEWS_PARTS=abstract VIEWS_DIR=$(BAD_VIEWS)/abstract $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/abstract.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/abstract.log
	@grep -q 'views: FAIL ddm.lef TopMetal2 obstruction (0, 0, .*) overlaps pin VDD' $(BAD_VIEWS)/abstract.log
	@grep -q 'views: FAIL ddm.lef TopMetal1 obstructions cover .* where the block has no TopMetal1 shape' $(BAD_VIEWS)/abstract.log
	@echo "bad-views: abstract without its TopMetal1 obstructions"
	@mkdir -p $(BAD_VIEWS)/open
	@sed '/^  OBS$$/,/^  END$$/{/^    LAYER TopMetal1 ;$$/,/^    LAYER\|^  END$$/{/^     RECT /d;/TopMetal1/d}}' \
		$(BAD_SDC)/views/ddm.lef > $(BAD_VIEWS)/open/ddm.lef
	@! cmp -s $(BAD_SDC)/views/ddm.lef $(BAD_VIEWS)/open/ddm.lef
	@! VIEWS_PARTS=abstract VIEWS_DIR=$(BAD_VIEWS)/open $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/open.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/open.log
	@grep -q "views: FAIL ddm.lef leaves [0-9.]* um2 of the block's TopMetal1 shapes without obstruction or pin" $(BAD_VIEWS)/open.log
	@echo "bad-views: abstract without the antenna figures of one input pin"
	@mkdir -p $(BAD_VIEWS)/antenna
	@sed '/^  PIN in_data\[0\]$$/,/^  END in_data\[0\]$$/{/ANTENNA/d}' $(BAD_SDC)/views/ddm.lef > $(BAD_VIEWS)/antenna/ddm.lef
	@! cmp -s $(BAD_SDC)/views/ddm.lef $(BAD_VIEWS)/antenna/ddm.lef
	@! VIEWS_PARTS=abstract VIEWS_DIR=$(BAD_VIEWS)/antenna $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/antenna.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/antenna.log
	@grep -q 'views: FAIL ddm.lef pin in_data\[0\] has no gate area, though it drives [1-9][0-9]* cell inputs' $(BAD_VIEWS)/antenna.log
	@echo "bad-views: signal wire on TopMetal1, which the obstruction check does not draw"
	@printf '%s\n' 'read_db $(BAD_VIEWS_ODB)' 'set wire [odb::dbWire_create [[ord::get_db_block] findNet out_valid]]' \
		'set encoder [odb::dbWireEncoder]' '$$encoder begin $$wire' \
		'$$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED' \
		'$$encoder addPoint 100000 100000' '$$encoder addPoint 100000 200000' '$$encoder end' \
		'write_db $(BAD_VIEWS)/wired.odb' > $(BAD_VIEWS)/wired.tcl
	@$(OPENROAD) $(BAD_VIEWS)/wired.tcl > $(BAD_VIEWS)/wired_db.log 2>&1 || { cat $(BAD_VIEWS)/wired_db.log; exit 1; }
	@! VIEWS_PARTS=abstract VIEWS_ODB=$(BAD_VIEWS)/wired.odb VIEWS_DIR=$(BAD_SDC)/views VIEWS_CORNERS=slow VIEWS_MODES=func \
		$(OPENROAD) flow/views_check.tcl > $(BAD_VIEWS)/wired.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/wired.log
	@grep -q 'views: FAIL 1 signal nets are wired on TopMetal1 (out_valid the first), which the obstruction check does not draw' \
		$(BAD_VIEWS)/wired.log
	@echo "bad-views: supply netlist without its first standard cell"
	@awk '!done && /^ sg13g2_/ {skip = 1} skip {if (/\);$$/) {skip = 0; done = 1}; next} {print}' \
		$(BAD_SDC)/views/ddm_pg.v > $(BAD_VIEWS)/netlist/ddm_pg.v
	@! cmp -s $(BAD_SDC)/views/ddm_pg.v $(BAD_VIEWS)/netlist/ddm_pg.v
	@! VIEWS_PARTS=netlist VIEWS_DIR=$(BAD_VIEWS)/netlist $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/netlist.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/netlist.log
	@grep -q 'views: FAIL ddm_pg.v has [0-9]* instances with supply pins, the database [0-9]*: sg13g2_[a-z0-9_]* [0-9]* of [0-9]*$$' \
		$(BAD_VIEWS)/netlist.log
	@echo "bad-views: fast timing model with the slow model's delays, and one with an output arc that does not parse"
	@$(BAD_SDC_ENV) VIEWS_CORNER=slow $(OPENROAD) flow/views_corner.tcl > $(BAD_SDC)/slow.log 2>&1 || \
		{ cat $(BAD_SDC)/slow.log; exit 1; }
	@mkdir -p $(BAD_VIEWS)/mixed $(BAD_VIEWS)/unparsed
	@for case in mixed unparsed; do ln -s $(abspath $(BAD_SDC))/views/ddm.spef $(BAD_VIEWS)/$$case/; done
	@ln -s $(abspath $(BAD_SDC))/views/ddm_slow.lib $(BAD_VIEWS)/mixed/
	@sed -e '1s/^library (ddm_slow)/library (ddm_fast)/' -e 's/^\(  nom_temperature *: \)125\.0;/\1-40.0;/' \
		$(BAD_SDC)/views/ddm_slow.lib > $(BAD_VIEWS)/mixed/ddm_fast.lib
	@! cmp -s $(BAD_SDC)/views/ddm_slow.lib $(BAD_VIEWS)/mixed/ddm_fast.lib
	@! VIEWS_PARTS=models VIEWS_ODB=$(BAD_VIEWS_ODB) VIEWS_DIR=$(BAD_VIEWS)/mixed VIEWS_CORNERS="slow fast" VIEWS_MODES=func \
		$(OPENROAD) flow/views_check.tcl > $(BAD_VIEWS)/mixed.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/mixed.log
	@grep -q 'views: FAIL ddm_fast.lib has [1-9][0-9]* clock-to-output arcs no shorter than in ddm_slow.lib, the first ' \
		$(BAD_VIEWS)/mixed.log
	@sed '/^    pin("out_valid") {$$/,/^    }$$/{/cell_rise(/,/}/d}' $(BAD_SDC)/views/ddm_slow.lib > $(BAD_VIEWS)/unparsed/ddm_slow.lib
	@! cmp -s $(BAD_SDC)/views/ddm_slow.lib $(BAD_VIEWS)/unparsed/ddm_slow.lib
	@! VIEWS_PARTS=models VIEWS_DIR=$(BAD_VIEWS)/unparsed $(BAD_VIEWS_CHECK) > $(BAD_VIEWS)/unparsed.log 2>&1
	@grep '^views: ' $(BAD_VIEWS)/unparsed.log
	@grep -q 'views: FAIL ddm_slow.lib pin out_valid has 1 rising_edge arcs, 0 of them with a readable cell_rise table' \
		$(BAD_VIEWS)/unparsed.log
	@echo "bad-views: every bad input failed"
