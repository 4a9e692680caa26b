# Hand-off views of the routed block

.PHONY: views bad-views

VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_OUT ?= $(BUILD)/views
VIEWS_PLATFORM ?= $(PLATFORM_DIR)
VIEWS_ESTIMATE ?= 0
VIEWS_CORNERS = slow fast $(if $(wildcard $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib),typ)
VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
	VIEWS_CONSTRAINTS=constraints VIEWS_ESTIMATE=$(VIEWS_ESTIMATE)

# Block views, then one session per corner, then a fresh session that reads everything back.
# VIEWS_ESTIMATE=1 puts placement estimates in place of extraction, for trials on an unrouted database only.
views:
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	@echo "views: block"
	@$(VIEWS_ENV) VIEWS_GDS=$(VIEWS_GDS) $(OPENROAD) flow/views_block.tcl
	@if [ "$(VIEWS_ESTIMATE)" = 1 ]; then \
		echo "views: placement estimate"; \
		$(VIEWS_ENV) $(OPENROAD) flow/views_estimate.tcl; \
	fi
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: $$corner corner"; \
		$(VIEWS_ENV) VIEWS_CORNER=$$corner $(OPENROAD) flow/views_corner.tcl || exit 1; \
	done
	@echo "views: check"
	@$(VIEWS_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(OPENROAD) flow/views_check.tcl
	@find $(VIEWS_OUT) -maxdepth 1 -type f -printf '%12s  %p\n' | sort -k2

# An unrouted database must stop the extraction, and a missing macro Liberty file its corner.
BAD_VIEWS ?= $(BAD)/views
BAD_VIEWS_ODB ?= $(PLACED_ODB)
BAD_VIEWS_LIB := RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
BAD_VIEWS_ENV = VIEWS_ODB=$(BAD_VIEWS_ODB) VIEWS_CONSTRAINTS=constraints VIEWS_ESTIMATE=0

bad-views:
	@rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)/platform/lib
	@! $(BAD_VIEWS_ENV) VIEWS_DIR=$(BAD_VIEWS)/unrouted VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CORNER=slow \
		$(OPENROAD) flow/views_corner.tcl > $(BAD_VIEWS)/unrouted.log 2>&1
	@cat $(BAD_VIEWS)/unrouted.log
	@grep -q 'views: FAIL .* has no routed signal nets' $(BAD_VIEWS)/unrouted.log
	@ln -s $(abspath $(VIEWS_PLATFORM))/setRC.tcl $(abspath $(VIEWS_PLATFORM))/rcx_patterns.rules $(BAD_VIEWS)/platform/
	@ln -s $(abspath $(VIEWS_PLATFORM))/lib/*.lib $(BAD_VIEWS)/platform/lib/
	@rm $(BAD_VIEWS)/platform/lib/$(BAD_VIEWS_LIB)
	@! $(BAD_VIEWS_ENV) VIEWS_DIR=$(BAD_VIEWS)/no_lib VIEWS_PLATFORM=$(BAD_VIEWS)/platform VIEWS_CORNER=fast \
		$(OPENROAD) flow/views_corner.tcl > $(BAD_VIEWS)/no_lib.log 2>&1
	@cat $(BAD_VIEWS)/no_lib.log
	@grep -q 'views: FAIL no fast Liberty view: .*$(BAD_VIEWS_LIB) is missing' $(BAD_VIEWS)/no_lib.log
