# Spectra buffer unit bench

UNIT_DIR := build/tb/unit
UNIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SOURCES := \
  tb/ddm_spectra_buffer_tb.sv \
  rtl/ddm_spectra_buffer.sv \
  rtl/ddm_sram_512x64.sv \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit
unit:
	@test -n "$(PDK_ROOT)" || { echo "unit: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(UNIT_DIR)
	@echo "unit: building ddm_spectra_buffer_tb in $(UNIT_DIR)"
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 \
	  --top-module ddm_spectra_buffer_tb -y rtl +libext+.sv \
	  --Mdir $(UNIT_DIR)/obj -o ddm_spectra_buffer_tb $(UNIT_SOURCES)
	@echo "unit: running ddm_spectra_buffer_tb"
	@$(UNIT_DIR)/obj/ddm_spectra_buffer_tb > $(UNIT_DIR)/run.log 2>&1; \
	  status=$$?; \
	  cat $(UNIT_DIR)/run.log; \
	  test $$status -eq 0 || { echo "unit: the bench exited with $$status"; exit 1; }; \
	  if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' $(UNIT_DIR)/run.log; then \
	    echo "unit: failed"; exit 1; \
	  fi; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(UNIT_DIR)/run.log | tail -n 1); \
	  test "$$verdict" = "BENCH PASS" || { echo "unit: the last line is '$$verdict', not BENCH PASS"; exit 1; }
	@echo "unit: passed"
