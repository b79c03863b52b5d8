# top-level testbench, built with Verilator

BENCH_TOP     := dtu_tx_tb
BENCH_BUILD   := build/tb
BENCH_FILES   := tb/dtu_ref_pkg.sv tb/pkt_source.sv tb/south_driver.sv tb/lane_monitor.sv \
                 tb/axi_slave.sv tb/apb_master.sv tb/dtu_tx_tb.sv
BENCH_RUNS    := workload oversubscribed gates packets65 replay_request common_loss \
                 single_packet short_dtus reset_pkt reset_sym reset_mem reset_apb \
                 unleaved axi_errors

# the sign-off command takes at most 12 runs, so the last two of BENCH_RUNS
# run here as well, beside random start states that once failed; each entry
# is run:argument,argument or run:argument,argument:FIGURE=LEAST, which also
# fails the case when the run's FIGURE line is missing or below LEAST
BENCH_STARTS  := unleaved:+verilator+seed+1 \
                 axi_errors:+verilator+seed+1 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+11 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+41 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+54 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+21 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+62 \
                 oversubscribed:+verilator+rand+reset+2,+verilator+seed+70 \
                 workload:+verilator+rand+reset+2,+verilator+seed+47:sym_words_per_kcycle=1000 \
                 workload:+verilator+rand+reset+2,+verilator+seed+99:sym_words_per_kcycle=1000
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

.PHONY: bench bench-build bench-starts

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
# $(call bench_case,LABEL,ARGUMENTS,GOAL) runs one case in the shell variables
# named and sets failed=1 when it does not pass; GOAL, when not empty, is a
# shell word FIGURE=LEAST that the run's FIGURE line must reach.
define bench_case
log=$(BENCH_BUILD)/$(1).log; \
start=$$(date +%s%N); \
./$(BENCH_BINARY) $(2) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
   && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
  verdict=pass; \
else \
  verdict=FAIL; failed=1; \
fi; \
goal=$(3); \
if [ -n "$$goal" ]; then \
  got=$$(sed -n "s/^FIGURE $${goal%%=*} \(-\{0,1\}[0-9]\{1,\}\)$$/\1/p" $$log | tail -n 1); \
  if [ -z "$$got" ] || [ "$$got" -lt "$${goal#*=}" ]; then verdict=FAIL; failed=1; fi; \
fi; \
printf '%-16s %-5s %6d ms  %s\n' $(1) $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"
endef

# the label of a start is its run and arguments, e.g. oversubscribed_rand_reset_2_seed_11
define bench_starts
for entry in $(BENCH_STARTS); do \
  run=$${entry%%:*}; \
  rest=$${entry#*:}; \
  case "$$rest" in *:*) figure_goal=$${rest#*:}; rest=$${rest%%:*};; *) figure_goal="";; esac; \
  arguments="+test=$$run $$(echo $$rest | tr ',' ' ')"; \
  label=$$(echo $$run:$$rest | sed 's/+verilator+//g; s/[^a-z0-9]\{1,\}/_/g'); \
  $(call bench_case,$$label,$$arguments,"$$figure_goal"); \
done
endef

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_case,$$run,+test=$$run); \
	done; \
	$(bench_starts); \
	exit $$failed

bench-starts: $(BENCH_BINARY)
	@failed=0; \
	$(bench_starts); \
	exit $$failed
