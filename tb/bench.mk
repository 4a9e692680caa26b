# Read-port bench and its bad-input check

READ_PORT_DIR := build/tb/read_port
READ_PORT_BENCH := $(READ_PORT_DIR)/obj/ddm_tb
READ_PORT_RUNS := workload backpressure stall
READ_PORT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
READ_PORT_SOURCES := \
  $(READ_PORT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(READ_PORT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(READ_PORT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  scripts/xprop_reset_cells.v \
  $(RTL_FILES) \
  tb/ddm_tb.sv

# A run passes when it exits cleanly, prints no failure and ends with BENCH PASS.
# Usage: $(call read_port_run,NAME,PLUSARGS,LOG)
define read_port_run
$(READ_PORT_BENCH) $(2) > $(3) 2>&1; status=$$?; \
grep -e '^run ' -e '^reads: ' -e '^headers: ' -e '^FIGURE ' -e 'BENCH ' $(3); \
test $$status -eq 0 || { echo "read-port: $(1) exited with $$status (log $(3))"; exit 1; }; \
if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' $(3); then echo "read-port: $(1) failed (log $(3))"; exit 1; fi; \
grep -q '^reads: ' $(3) || { echo "read-port: $(1) printed no read-port summary, so the check did not run"; exit 1; }; \
verdict=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $(3) | tail -n 1); \
test "$$verdict" = "BENCH PASS" || { echo "read-port: $(1) ends with '$$verdict', not BENCH PASS"; exit 1; }; \
echo "read-port: $(1) passed"
endef

.PHONY: read-port read-port-build bad-bench

# The check reaches into u_spectra_buffer, so only this build defines DDM_READ_PORT.
# The sign-off bench builds the same file without it and stays runnable on netlists.
read-port-build:
	@test -n "$(PDK_ROOT)" || { echo "read-port: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(READ_PORT_DIR)
	@echo "read-port: building ddm_tb with DDM_READ_PORT in $(READ_PORT_DIR)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL -DDDM_READ_PORT --x-assign unique --x-initial unique -j 4 \
	  --top-module ddm_tb --Mdir $(READ_PORT_DIR)/obj -o ddm_tb $(READ_PORT_SOURCES) \
	  > $(READ_PORT_DIR)/build.log 2>&1 || { tail -n 30 $(READ_PORT_DIR)/build.log; echo "read-port: build failed"; exit 1; }

read-port: read-port-build
	@for name in $(READ_PORT_RUNS); do \
	  echo "read-port: running $$name"; \
	  $(call read_port_run,$$name,+test=$$name +period_ns=8.68,$(READ_PORT_DIR)/$$name.log); \
	done

# Move the expected read port, then the first header of each gate, by one cycle in copies of the workload case,
# and expect each run to fail with the matching message. The late shifts start at the last gate, the early
# ones at the first, so that both ends of the run are shown to be compared.
BAD_BENCH := build/ci/bad/bench
BAD_BENCH_CASE := tests/cases/workload

define bad_bench_run
scripts/shift_case --case $(BAD_BENCH_CASE) --out $(BAD_BENCH)/$(1) $(2) || exit 1; \
! cmp -s $(BAD_BENCH_CASE)/$(3) $(BAD_BENCH)/$(1)/$(3) || { echo "bad-bench: $(1) left $(3) unchanged"; exit 1; }; \
$(READ_PORT_BENCH) +test=workload +case_dir=$(BAD_BENCH)/$(1) +period_ns=8.68 > $(BAD_BENCH)/$(1).log 2>&1; \
grep -e '^run ' -e 'BENCH ' $(BAD_BENCH)/$(1).log; \
if grep -q 'BENCH PASS' $(BAD_BENCH)/$(1).log; then echo "bad-bench: $(1) passed"; exit 1; fi; \
grep -q -E 'BENCH FAIL $(4)' $(BAD_BENCH)/$(1).log || { echo "bad-bench: $(1) did not fail with '$(4)'"; exit 1; }; \
echo "bad-bench: $(1) failed as expected"
endef

bad-bench: read-port-build
	@rm -rf $(BAD_BENCH) && mkdir -p $(BAD_BENCH)
	@sha256sum $(BAD_BENCH_CASE)/* > $(BAD_BENCH)/case.sha256
	@$(call bad_bench_run,reads_late,--reads 1 --gate -1,reads.hex,cycle [0-9]+: read request mismatch)
	@$(call bad_bench_run,reads_early,--reads -1,reads.hex,cycle [0-9]+: read request mismatch)
	@$(call bad_bench_run,headers_late,--headers 1 --gate -1,expect.hex,cycle [0-9]+: transfer [0-9]+ mismatch: expected cycle)
	@$(call bad_bench_run,headers_early,--headers -1,expect.hex,cycle [0-9]+: transfer [0-9]+ expected in cycle [0-9]+ did not happen)
	@sha256sum --quiet -c $(BAD_BENCH)/case.sha256 || { echo "bad-bench: $(BAD_BENCH_CASE) changed"; exit 1; }
	@echo "bad-bench: passed, every shifted case failed"
