# top-level testbench, built with Verilator

BENCH_TOP     := dtu_tx_tb
BENCH_BUILD   := build/tb
BENCH_FILES   := tb/dtu_ref_pkg.sv tb/pkt_source.sv tb/south_driver.sv tb/lane_monitor.sv \
                 tb/axi_slave.sv tb/apb_master.sv tb/dtu_tx_tb.sv
BENCH_RUNS    := workload oversubscribed gates packets65 replay_request common_loss \
                 single_packet short_dtus reset_pkt reset_sym reset_mem reset_apb
BENCH_PERIOD  := 9.435
BENCH_THREADS ?= 4

# kit models of the SRAM macros and the clock gate cell, read in place
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

BENCH_RTL     := $(shell cat rtl/files.f 2>/dev/null)
BENCH_BINARY  := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
                 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                 --timescale 1ns/1ps -O2

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# A stale precompiled header in the object folder has crashed the compiler,
# so every build starts from an empty folder.
$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) rtl/files.f tb/bench.mk
	@rm -rf $(BENCH_BUILD)/obj
	@mkdir -p $(BENCH_BUILD)
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/verilate.log 2>&1 \
	  || { tail -n 40 $(BENCH_BUILD)/verilate.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS, with no failure,
# assertion or crash. Verilator's closing report lines start with "- ".
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  ./$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-16s %-5s %6d ms  %s\n' $$run $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
