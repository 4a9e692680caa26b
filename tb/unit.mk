# Unit benches

UNIT_DIR := build/tb/unit
UNIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SPECTRA_BUFFER_SOURCES := \
  tb/ddm_spectra_buffer_tb.sv \
  rtl/ddm_spectra_buffer.sv \
  rtl/ddm_sram_512x64.sv \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_MODELS := \
  $(UNIT_CELL_MODELS)/sg13g2_stdcell.v \
  $(UNIT_CELL_MODELS)/sg13g2_udp.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# build a bench: $(call unit_build,FOLDER,TOP,SOURCES,OPTIONS)
define unit_build
	@test -n "$(PDK_ROOT)" || { echo "unit: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(UNIT_DIR)/$(1)
	@echo "unit: building $(2) in $(UNIT_DIR)/$(1)"
	verilator --binary --timing -Wno-fatal $(4) -j 4 --top-module $(2) --Mdir $(UNIT_DIR)/$(1)/obj -o $(2) $(3) \
	  > $(UNIT_DIR)/$(1)/build.log 2>&1 || { cat $(UNIT_DIR)/$(1)/build.log; exit 1; }
endef

# run a bench and demand a clean exit with BENCH PASS last: $(call unit_run,FOLDER,TOP,PLUSARGS)
define unit_run
	@echo "unit: running $(2)$(if $(3), $(3))"
	@$(UNIT_DIR)/$(1)/obj/$(2) $(3) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  cat $(UNIT_DIR)/$(1)/run.log; \
	  test $$status -eq 0 || { echo "unit: $(2) exited with $$status"; exit 1; }; \
	  if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' $(UNIT_DIR)/$(1)/run.log; then \
	    echo "unit: $(2) failed"; exit 1; \
	  fi; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(UNIT_DIR)/$(1)/run.log | tail -n 1); \
	  test "$$verdict" = "BENCH PASS" || { echo "unit: the last line of $(2) is '$$verdict', not BENCH PASS"; exit 1; }
	@echo "unit: $(2) passed"
endef

# run a bench on a mutated copy of the RTL and demand BENCH FAIL with TEXT: $(call unit_catch,FOLDER,TOP,PLUSARGS,TEXT)
define unit_catch
	@echo "unit: running $(2)$(if $(3), $(3)) on the mutated copy, expecting BENCH FAIL"
	@$(UNIT_DIR)/$(1)/obj/$(2) $(3) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  cat $(UNIT_DIR)/$(1)/run.log; \
	  test $$status -ne 0 || { echo "unit: $(2) exited cleanly on the mutated copy"; exit 1; }; \
	  grep -q 'BENCH FAIL.*$(4)' $(UNIT_DIR)/$(1)/run.log || { echo "unit: no BENCH FAIL naming '$(4)'"; exit 1; }
	@echo "unit: $(2) caught the mutant"
endef

# copy one RTL file with an edit and demand that the edit took: $(call unit_mutate,FOLDER,FILE,SED)
define unit_mutate
	@rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)
	@sed $(3) rtl/$(2) > $(UNIT_DIR)/$(1)/$(2)
	@! cmp -s rtl/$(2) $(UNIT_DIR)/$(1)/$(2) || { echo "unit: the edit of rtl/$(2) matched nothing"; exit 1; }
	@diff rtl/$(2) $(UNIT_DIR)/$(1)/$(2) || true
endef

.PHONY: unit unit-spectra-buffer unit-gate-info unit-input bad-unit-gate-info bad-unit-input bad-snapshot bad-list-high

unit: unit-spectra-buffer unit-gate-info unit-input

unit-spectra-buffer:
	$(call unit_build,spectra_buffer,ddm_spectra_buffer_tb,$(SPECTRA_BUFFER_SOURCES),-DFUNCTIONAL -y rtl +libext+.sv)
	$(call unit_run,spectra_buffer,ddm_spectra_buffer_tb,)

unit-gate-info:
	$(call unit_build,gate_info,ddm_gate_info_tb,tb/ddm_gate_info_tb.sv rtl/ddm_gate_info.sv,)
	$(call unit_run,gate_info,ddm_gate_info_tb,)

unit-input:
	$(call unit_build,input,ddm_input_tb,tb/ddm_input_tb.sv rtl/ddm_input.sv,)
	$(call unit_run,input,ddm_input_tb,)

# Mutants that no full-bench run can reach, each made by hand in a copy of its RTL file

# Invert bit 12 of the registered noise at its output, hold path included, so that it toggles
# every cycle after the load and reads true again at gate done.
bad-unit-gate-info:
	$(call unit_mutate,bad_gate_info,ddm_gate_info.sv,-e 's/^    if (cand_first) begin$$/    done_noise[12] <= ~done_noise[12];\n&/' -e "s/^      done_noise <= cand_noise;$$/      done_noise <= cand_noise ^ 14'h1000;/")
	$(call unit_build,bad_gate_info,ddm_gate_info_tb,tb/ddm_gate_info_tb.sv $(UNIT_DIR)/bad_gate_info/ddm_gate_info.sv,)
	$(call unit_catch,bad_gate_info,ddm_gate_info_tb,,noise)

# Hold bit 15 of the gate index at 0 in the retirement lag
BAD_INPUT_EDIT := "s/^  assign lag = gate_index - extract_gate;$$/  assign lag = {1'b0, gate_index[14:0]} - extract_gate;/"

bad-unit-input:
	$(call unit_mutate,bad_input,ddm_input.sv,$(BAD_INPUT_EDIT))
	$(call unit_build,bad_input,ddm_input_tb,tb/ddm_input_tb.sv $(UNIT_DIR)/bad_input/ddm_input.sv,)
	$(call unit_catch,bad_input,ddm_input_tb,,retire 0 expected)

# Update the snapshot's staged bit in every cycle but the one that takes the snapshot, and run the
# full bench's snapshot case on it
BAD_SNAPSHOT_RTL = $(filter-out rtl/ddm_apb.sv,$(RTL_FILES)) $(UNIT_DIR)/bad_snapshot/ddm_apb.sv

bad-snapshot:
	$(call unit_mutate,bad_snapshot,ddm_apb.sv,'s/^      snapshot_staged <= commit_staged;$$/    end\n    if (!status_accept) begin\n      snapshot_staged <= commit_staged;/')
	$(call unit_build,bad_snapshot,ddm_tb,$(BENCH_MODELS) $(BAD_SNAPSHOT_RTL) tb/ddm_tb.sv,-Wno-lint -Wno-style -DFUNCTIONAL)
	$(call unit_catch,bad_snapshot,ddm_tb,+test=snapshot,outside the set)

# Latch LIST_HI in every cycle but the one of a good LIST_LO read, so that it follows the core's held
# result word, and run the full bench's list_reset case on it: after presetn LIST_HI must read 0
BAD_LIST_HIGH_RTL = $(filter-out rtl/ddm_apb.sv,$(RTL_FILES)) $(UNIT_DIR)/bad_list_high/ddm_apb.sv

bad-list-high:
	$(call unit_mutate,bad_list_high,ddm_apb.sv,'s/^      if (list_good) begin$$/      if (!(list_good)) begin/')
	$(call unit_build,bad_list_high,ddm_tb,$(BENCH_MODELS) $(BAD_LIST_HIGH_RTL) tb/ddm_tb.sv,-Wno-lint -Wno-style -DFUNCTIONAL)
	$(call unit_catch,bad_list_high,ddm_tb,+test=list_reset,address 048 read expected 00000000)
