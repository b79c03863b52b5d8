# top-level testbench, built with Verilator

# DESIGN=dtu_tx_w64 builds the bench around the 64-entry derivative, which
# the define DTU_TX_W64 selects in the bench as in designs/dtu_tx_w64.json
DESIGN        ?= dtu_tx
ifeq ($(DESIGN),dtu_tx)
BENCH_LIST    := rtl/files.f
BENCH_DEFINES :=
else ifeq ($(DESIGN),dtu_tx_w64)
BENCH_LIST    := rtl/files_w64.f
BENCH_DEFINES := +define+DTU_TX_W64
else
$(error the bench knows the configurations dtu_tx and dtu_tx_w64, not $(DESIGN))
endif

BENCH_TOP     := dtu_tx_tb
BENCH_BUILD   ?= build/tb
BENCH_WORK    := $(BENCH_BUILD)/$(DESIGN)
BENCH_FILES   := tb/dtu_ref_pkg.sv tb/pkt_source.sv tb/south_driver.sv tb/lane_monitor.sv \
                 tb/axi_slave.sv tb/apb_master.sv tb/dtu_tx_tb.sv
BENCH_RUNS    := workload oversubscribed gates full_rate replay_request common_loss \
                 single_packet short_dtus reset_pkt reset_sym reset_mem reset_apb \
                 unleaved axi_errors line_off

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

BENCH_RTL     := $(shell cat $(BENCH_LIST) 2>/dev/null)
BENCH_BINARY  := $(BENCH_WORK)/obj/V$(BENCH_TOP)

VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
                 +define+FUNCTIONAL $(BENCH_DEFINES) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                 --timescale 1ns/1ps -O2

.PHONY: bench bench-build bench-starts

bench-build: $(BENCH_BINARY)

# A stale precompiled header in the object folder has crashed the compiler,
# so every build starts from an empty folder.
$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_LIST) tb/bench.mk
	@rm -rf $(BENCH_WORK)/obj
	@mkdir -p $(BENCH_WORK)
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $(BENCH_WORK)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_WORK)/verilate.log 2>&1 \
	  || { tail -n 40 $(BENCH_WORK)/verilate.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS, with no failure,
# assertion or crash. Verilator's closing report lines start with "- ".
# $(call bench_case,LABEL,ARGUMENTS,GOAL) runs one case in the shell variables
# named and sets failed=1 when it does not pass; GOAL, when not empty, is a
# shell word FIGURE=LEAST that the run's FIGURE line must reach.
define bench_case
log=$(BENCH_WORK)/$(1).log; \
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

# full_rate under other packet streams than its own, outside CI: every
# stream must reach the end with no idle word and the model's expiries
FULL_RATE_STIMULI ?= $(shell seq 1 30)
.PHONY: full-rate-stimuli
full-rate-stimuli: $(BENCH_BINARY)
	@failed=0; \
	for stimulus in $(FULL_RATE_STIMULI); do \
	  $(call bench_case,full_rate_stimulus_$$stimulus,+test=full_rate +stimulus=$$stimulus +verilator+seed+1); \
	  grep -h '^ERROR' $$log | head -n 2; \
	done; \
	exit $$failed
