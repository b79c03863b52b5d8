.DEFAULT_GOAL := all

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tb/robustness.mk
include flow/abstract.mk
include flow/exception_reach.mk
include flow/fill_timing.mk
include tests/mutants/mutants.mk

# the configuration built: dtu_tx (ACK_WINDOW 48) or its 64-entry derivative
# dtu_tx_w64, each in a folder of its own
CONFIGURATIONS := dtu_tx dtu_tx_w64
DESIGN ?= dtu_tx
export DESIGN
BUILD ?= build/$(DESIGN)
FILE_LIST ?= $(if $(filter dtu_tx,$(DESIGN)),rtl/files.f,rtl/files_$(DESIGN:dtu_tx_%=%).f)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL := $(shell sed -e 's/\s*\(#\|\/\/\).*//' -e '/^\s*$$/d' $(FILE_LIST))
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
FLOW_SETTINGS := flow/settings.tcl $(wildcard flow/$(DESIGN).tcl)
FLOW_COMMON := flow/views.tcl $(FLOW_SETTINGS)
PYTHON_EXE ?= python3
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: all ci signoff synth floorplan place picture ci-flow equivalence early crossings check-floorplan check-floorplan-fails FORCE
all: place

# A stage runs again when the content of its inputs changes: each product
# depends on a sum file that is rewritten only when the sums differ.
define inputs
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH)/inputs.sum: $(FILE_LIST) $(RTL) tools/synth.tcl constraints/dtu_tx.sdc FORCE
	$(inputs)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sum
	rm -rf $(SYNTH)/hints && mkdir -p $(SYNTH)
	$(call synthesize,$(FILE_LIST),$(SYNTH))

synth: $(SYNTH)/$(DESIGN).v

# the derivative's top, generated from dtu_tx's and committed
.PHONY: derive check-derived check-derived-fails
DERIVED_TOP ?= rtl/dtu_tx_w64.sv
derive:
	rtl/derive.sh dtu_tx_w64 64 < rtl/dtu_tx.sv > rtl/dtu_tx_w64.sv.new
	mv rtl/dtu_tx_w64.sv.new rtl/dtu_tx_w64.sv

check-derived:
	@rtl/derive.sh dtu_tx_w64 64 < rtl/dtu_tx.sv | cmp -s - $(DERIVED_TOP) \
	  || { echo "$(DERIVED_TOP) differs from what rtl/derive.sh makes of rtl/dtu_tx.sv"; exit 1; }
	@echo "$(DERIVED_TOP) is rtl/dtu_tx.sv with 64 entries"

# a copy with another window must be refused
check-derived-fails:
	@mkdir -p build/derived_bad
	@sed 's/ACK_WINDOW = 64/ACK_WINDOW = 80/' rtl/dtu_tx_w64.sv > build/derived_bad/dtu_tx_w64.sv
	@if $(MAKE) --no-print-directory check-derived DERIVED_TOP=build/derived_bad/dtu_tx_w64.sv; then \
	  echo "the check passed a top with 80 entries"; exit 1; fi
	@echo "changed derivative top refused as expected"

# floorplan, scan swap and power grid
$(LAYOUT)/1_floorplan.sum: $(SYNTH)/$(DESIGN).v flow/floorplan.tcl flow/release_pins.tcl $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.sum
	$(call layout,flow/floorplan.tcl,$(LAYOUT)/1_floorplan.log,NETLIST=$(SYNTH)/$(DESIGN).v OUT_DB=$@)

$(LAYOUT)/2_scan.sum: $(LAYOUT)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/2_scan.odb: $(LAYOUT)/2_scan.sum
	$(call layout,flow/scan_swap.tcl,$(LAYOUT)/2_scan.log,IN_DB=$(LAYOUT)/1_floorplan.odb OUT_DB=$@)

$(LAYOUT)/3_pdn.sum: $(LAYOUT)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/3_pdn.odb: $(LAYOUT)/3_pdn.sum
	$(call layout,flow/pdn.tcl,$(LAYOUT)/3_pdn.log,IN_DB=$(LAYOUT)/2_scan.odb OUT_DB=$@)

floorplan: $(LAYOUT)/3_pdn.odb

# first placement, scan stitching by location, timing-driven placement
$(LAYOUT)/4_global.sum: $(LAYOUT)/3_pdn.odb flow/global_place.tcl flow/capture_flops.tcl $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/4_global.odb: $(LAYOUT)/4_global.sum
	$(call layout,flow/global_place.tcl,$(LAYOUT)/4_global.log,IN_DB=$(LAYOUT)/3_pdn.odb OUT_DB=$@)

$(LAYOUT)/5_stitch.sum: $(LAYOUT)/4_global.odb flow/scan_stitch.tcl flow/clock_source.tcl constraints/scan_chains.tcl \
                        $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/5_stitch.odb: $(LAYOUT)/5_stitch.sum
	$(call layout,flow/scan_stitch.tcl,$(LAYOUT)/5_stitch.log,IN_DB=$(LAYOUT)/4_global.odb OUT_DB=$@ \
	  CHAIN_REPORT=$(LAYOUT)/scan_chains.tsv)

$(LAYOUT)/6_place.sum: $(LAYOUT)/5_stitch.odb flow/place.tcl constraints/dtu_tx.sdc constraints/dtu_tx_scan.sdc \
                       $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/6_place.odb: $(LAYOUT)/6_place.sum
	$(call layout,flow/place.tcl,$(LAYOUT)/6_place.log,IN_DB=$(LAYOUT)/5_stitch.odb OUT_DB=$@ \
	  OUT_DEF=$(LAYOUT)/6_place.def OUT_NETLIST=$(LAYOUT)/6_place.v TIMING_REPORT=$(LAYOUT)/place_timing.tsv)
	cat $(LAYOUT)/place_timing.tsv

place: $(LAYOUT)/6_place.odb

.PHONY: cts route eco finish clock-trunk clock-trunk-fails
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl constraints/dtu_tx.sdc constraints/dtu_tx_scan.sdc

# trunk, regional gates, clock trees and repair
$(LAYOUT)/7_cts.sum: $(LAYOUT)/6_place.odb flow/cts.tcl tools/hooks/clock_tree.tcl $(ROUTE_COMMON) FORCE
	$(inputs)

$(LAYOUT)/7_cts.odb: $(LAYOUT)/7_cts.sum
	$(call layout,flow/cts.tcl,$(LAYOUT)/7_cts.log,IN_DB=$(LAYOUT)/6_place.odb OUT_DB=$@ OUT_DEF=$(LAYOUT)/7_cts.def)

cts: $(LAYOUT)/7_cts.odb

# global route, repair, antennas and detailed route
$(LAYOUT)/8_route.sum: $(LAYOUT)/7_cts.odb flow/route.tcl $(ROUTE_COMMON) FORCE
	$(inputs)

$(LAYOUT)/8_route.odb: $(LAYOUT)/8_route.sum
	$(call layout,flow/route.tcl,$(LAYOUT)/8_route.log,IN_DB=$(LAYOUT)/7_cts.odb OUT_DB=$@)

route: $(LAYOUT)/8_route.odb

# hold repair on the extracted routes, routed again where cells changed, then
# func setup repair with the fill allowance; fails short of that allowance
$(LAYOUT)/9_eco.sum: $(LAYOUT)/8_route.odb flow/eco.tcl flow/routed_session.tcl flow/setup_check.tcl flow/rules.tcl \
                     tools/hooks/routed_timing.tcl $(ROUTE_COMMON) FORCE
	$(inputs)

$(LAYOUT)/9_eco.odb: $(LAYOUT)/9_eco.sum
	$(call layout,flow/eco.tcl,$(LAYOUT)/9_eco.log,IN_DB=$(LAYOUT)/8_route.odb OUT_DB=$@)

eco: $(LAYOUT)/9_eco.odb

# the ECO stage's closing check of func setup against the fill allowance must
# fail on the ECO database when asked for 2 ns
.PHONY: eco-check-fails
eco-check-fails: $(LAYOUT)/9_eco.odb
	rm -rf $(LAYOUT)/eco_check_bad && mkdir -p $(LAYOUT)/eco_check_bad
	@if $(call layout_status,flow/setup_check.tcl,$(LAYOUT)/eco_check_bad/check.log,CHECK_DB=$(LAYOUT)/9_eco.odb \
	    CHECK_DIR=$(LAYOUT)/eco_check_bad ECO_SETUP_MARGIN=2.0); then \
	  echo "the check passed an allowance of 2 ns"; exit 1; fi
	@grep -q '^setup check: func setup slack at slow' $(LAYOUT)/eco_check_bad/check.log \
	  || { tail $(LAYOUT)/eco_check_bad/check.log; echo "the check did not measure the slack"; exit 1; }
	@grep -h '^setup check:\|FAULT' $(LAYOUT)/eco_check_bad/check.log
	@echo "allowance of 2 ns refused as expected"

# fillers, final DEF, netlist and GDS
$(LAYOUT)/final.sum: $(LAYOUT)/9_eco.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(inputs)

$(LAYOUT)/final.odb: $(LAYOUT)/final.sum
	$(call layout,flow/finish.tcl,$(LAYOUT)/final.log,IN_DB=$(LAYOUT)/9_eco.odb OUT_DB=$@)

# Activ and metal fill in the GDS alone; the DEF and the parasitics have none
$(LAYOUT)/unfilled.gds: $(LAYOUT)/final.odb ;

$(LAYOUT)/fill.sum: $(LAYOUT)/unfilled.gds flow/fill.py FORCE
	$(inputs)

$(LAYOUT)/final.gds: $(LAYOUT)/fill.sum
	$(PYTHON_EXE) flow/fill.py $(LAYOUT)/unfilled.gds $@.new $(THREADS) > $(LAYOUT)/fill.log 2>&1 || { tail -5 $(LAYOUT)/fill.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $(LAYOUT)/fill.log

finish: $(LAYOUT)/final.odb $(LAYOUT)/final.gds

# trunk figures against the specification's targets and the other trees, from
# the routed layout after fill unless CLOCK_DB names another
CLOCK_DB ?= $(LAYOUT)/final.odb
clock-trunk: $(CLOCK_DB)
	$(call layout,flow/measure_clock.tcl,$(LAYOUT)/clock_trunk.log,IN_DB=$(CLOCK_DB) REPORT=$(LAYOUT)/clock_trunk.txt)
	@cat $(LAYOUT)/clock_trunk.txt

# the tight targets of the test case must fail the measurement
clock-trunk-fails: $(CLOCK_DB)
	@if $(call layout_status,flow/measure_clock.tcl,$(LAYOUT)/clock_trunk_tight.log,IN_DB=$(CLOCK_DB) \
	    REPORT=$(LAYOUT)/clock_trunk_tight.txt CLOCK_TARGETS=tests/cases/tight_clock_targets.tcl); then \
	  echo "the measurement passed tests/cases/tight_clock_targets.tcl"; exit 1; fi
	@grep -q 'MISSED' $(LAYOUT)/clock_trunk_tight.txt || { echo "no missed target reported"; exit 1; }
	@grep 'MISSED' $(LAYOUT)/clock_trunk_tight.txt
	@echo "tight clock targets refused as expected"

# macros, regions, fixed cells and cell density of the placed DEF
$(LAYOUT)/placed.png: $(LAYOUT)/6_place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py placed $(LAYOUT)/6_place.def $@ $(KIT_LEFS)

picture: $(LAYOUT)/placed.png

# macros, supply straps and wire density of the routed DEF, kept in runs/
# for the README
.PHONY: picture-routed
$(LAYOUT)/final.def: $(LAYOUT)/final.odb ;

$(LAYOUT)/routed_picture.sum: $(LAYOUT)/final.def flow/picture.py FORCE
	$(inputs)

ROUTED_PICTURE := runs/routed$(if $(filter dtu_tx,$(DESIGN)),,-$(DESIGN)).png
$(ROUTED_PICTURE): $(LAYOUT)/routed_picture.sum
	$(PYTHON_EXE) flow/picture.py routed $(LAYOUT)/final.def $@ $(KIT_LEFS)

picture-routed: $(ROUTED_PICTURE)

# checks of the flow and of the floorplan and scan targets
check-floorplan: $(LAYOUT)/6_place.odb
	$(call layout,flow/check_floorplan.tcl,$(LAYOUT)/check_floorplan.log,STAGE=floorplan CHECK_DB=$(LAYOUT)/3_pdn.odb \
	  SETTINGS="$(FLOW_SETTINGS)")
	$(call layout,flow/check_floorplan.tcl,$(LAYOUT)/check_placed.log,STAGE=placed CHECK_DB=$(LAYOUT)/6_place.odb \
	  SETTINGS="$(FLOW_SETTINGS)")
	@echo "floorplan and scan targets met"

# the bad settings of the test case must fail the check
check-floorplan-fails: $(LAYOUT)/6_place.odb
	@if $(call layout_status,flow/check_floorplan.tcl,$(LAYOUT)/check_floorplan_bad.log,STAGE=floorplan \
	    CHECK_DB=$(LAYOUT)/3_pdn.odb SETTINGS=tests/cases/bad_settings.tcl); then \
	  echo "the check passed tests/cases/bad_settings.tcl"; exit 1; fi
	@grep -q 'FAULT: settings' $(LAYOUT)/check_floorplan_bad.log || { echo "no settings fault reported"; exit 1; }
	@grep 'FAULT' $(LAYOUT)/check_floorplan_bad.log
	@echo "bad settings refused as expected"
	$(call layout,tests/cases/abut_staging.tcl,$(LAYOUT)/abut_staging.log,IN_DB=$(LAYOUT)/3_pdn.odb \
	  OUT_DB=$(LAYOUT)/abut_staging.odb)
	@if $(call layout_status,flow/check_floorplan.tcl,$(LAYOUT)/check_floorplan_abut.log,STAGE=floorplan \
	    CHECK_DB=$(LAYOUT)/abut_staging.odb SETTINGS="$(FLOW_SETTINGS)"); then \
	  echo "the check passed abutted staging SRAMs"; exit 1; fi
	@grep -q 'FAULT: macros u_line' $(LAYOUT)/check_floorplan_abut.log || { echo "no macro gap fault reported"; exit 1; }
	@grep 'FAULT' $(LAYOUT)/check_floorplan_abut.log
	@echo "abutted staging SRAMs refused as expected"

ci-flow: $(LAYOUT)/6_place.odb
	$(call layout,flow/check_flow.tcl,$(LAYOUT)/check_flow.log,IN_DB=$(LAYOUT)/6_place.odb)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails extra-rules-fails
	@echo "flow checks clean"

equivalence: $(LAYOUT)/6_place.odb
	$(call prove,$(BUILD)/equivalence,$(LAYOUT)/6_place.v,$(SYNTH)/hints)
	@echo "layout netlist equals the RTL"

early: $(LAYOUT)/6_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(LAYOUT)/6_place.def

# clock crossings of the placed netlist against the entries of the sign-off file
crossings: $(LAYOUT)/6_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/signoff/crossings -D stage=6_place --only crossings

# continuous integration: the sign-off command's source checks, bench, coverage
# and mutants of dtu_tx and the source checks and bench of dtu_tx_w64, beside
# dtu_tx's flow through placement with its checks, proof and early sign-off
.PHONY: ci-checks ci-layout
ci:
	$(MAKE) --no-print-directory -j 3 ci-checks ci-derivative ci-layout

CHECK_THREADS ?= $(THREADS)
# then every run of make bench and its fixed random starts, on a bench build
# of their own
ci-checks:
	signoff run signoff/dtu_tx.toml -j $(CHECK_THREADS) --out build/dtu_tx/signoff/ci --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory bench

# the derivative's source checks and bench, beside dtu_tx's
DERIVATIVE_THREADS ?= 2
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory check-derived check-derived-fails
	signoff run signoff/dtu_tx_w64.toml -j $(DERIVATIVE_THREADS) --out build/dtu_tx_w64/signoff/ci --only lock,design,bench

ci-layout:
	$(MAKE) --no-print-directory ci-flow equivalence early

# feed points of the IR check where the chip's straps cross the block's;
# the file is committed, since the sign-off file includes it
.PHONY: power-sources
POWER_SOURCES := signoff/$(if $(filter dtu_tx,$(DESIGN)),,$(DESIGN)_)power_sources.toml
$(LAYOUT)/power_sources.sum: $(LAYOUT)/final.def signoff/power_sources.py FORCE
	$(inputs)

$(POWER_SOURCES): $(LAYOUT)/power_sources.sum
	$(PYTHON_EXE) signoff/power_sources.py $(LAYOUT)/final.def > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

power-sources: $(POWER_SOURCES)

# the whole sign-off from the RTL to GDS, the project's own checks and the
# sign-off command; a failing check is reported and the rest still run.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv. SIGNOFF_THREADS bounds the
# checks that the sign-off command runs at once (each DRC part holds up to
# 6 GB), apart from the flow's thread count, which the layout depends on.
SIGNOFF_THREADS ?= $(THREADS)
# release 1.2 of dtu_tx is a functional ECO of release 1.1, so its sign-off
# file adds a [frozen] table against that release's routed DEF, which
# abstract-release builds from the release commit. make signoff signs off
# every configuration, one after the other.
.PHONY: signoff-design
SIGNOFF_CONFIG ?= signoff/$(if $(filter dtu_tx,$(DESIGN)),dtu_tx_eco,$(DESIGN)).toml
signoff:
	@status=0; \
	for design in $(CONFIGURATIONS); do \
	  $(MAKE) --no-print-directory DESIGN=$$design signoff-design || status=1; \
	done; \
	exit $$status

signoff-design: $(LAYOUT)/final.odb $(LAYOUT)/final.gds $(POWER_SOURCES)
	@status=0; \
	if [ $(DESIGN) = dtu_tx ]; then $(MAKE) --no-print-directory abstract-release || status=1; fi; \
	for check in check-floorplan clock-trunk scan-shift four-state fill-timing eco-check-fails; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# the kit's density rules, with its main deck, on the release layout, outside
# the whole sign-off (TopMetal2 over the block is the chip's)
.PHONY: drc-full
drc-full: $(LAYOUT)/final.odb $(LAYOUT)/final.gds
	signoff run signoff/$(DESIGN)_decks.toml -j $(SIGNOFF_THREADS) --only drc --out $(BUILD)/signoff/drc_full

# the kit's Metal2 to Metal5 and NWell rules across the gap between the
# staging SRAMs of lines 1 and 2, with the macros' own shapes, which the
# sign-off command's main deck reads as black boxes
.PHONY: seam-drc
seam-drc: $(LAYOUT)/final.gds $(LAYOUT)/final.def
	rm -rf $(LAYOUT)/seam_drc
	$(PYTHON_EXE) flow/seam_drc.py $(LAYOUT)/final.gds $(LAYOUT)/final.def $(LAYOUT)/seam_drc

# the kit's extra rules (its maximal deck, unchanged) on 6 x 4 tiles of the
# final GDS, $(THREADS) at once, with the SRAMs' own shapes, which the
# sign-off command's drc check reads as black boxes
.PHONY: extra-rules extra-rules-fails
extra-rules: $(LAYOUT)/final.gds
	rm -rf $(LAYOUT)/extra_rules
	$(PYTHON_EXE) flow/extra_rules.py $(LAYOUT)/final.gds $(DESIGN) $(LAYOUT)/extra_rules $(THREADS) 6 4

# an NWell 0.3 um wide, across the corner of 2 x 2 tiles, must give one NW.a
# marker (counted once) and fail
extra-rules-fails:
	rm -rf $(BUILD)/extra_rules_bad && mkdir -p $(BUILD)/extra_rules_bad
	$(PYTHON_EXE) tests/narrow_nwell.py $(BUILD)/extra_rules_bad/bad.gds
	! $(PYTHON_EXE) flow/extra_rules.py $(BUILD)/extra_rules_bad/bad.gds bad $(BUILD)/extra_rules_bad/run 2 2 2 > $(BUILD)/extra_rules_bad/run.log
	cat $(BUILD)/extra_rules_bad/run.log
	grep -q '^extra_rules: NW.a 1 markers$$' $(BUILD)/extra_rules_bad/run.log
	grep -q '^EXTRA RULES FAIL: 1 markers$$' $(BUILD)/extra_rules_bad/run.log

FORCE:

.PHONY: scan-shift scan-shift-fails four-state four-state-fails
SIMCHECKS ?= build/simchecks
# the kit models that the bench reads
SIM_MODELS := $(BENCH_MODELS)

# $(call simulation_verdict,LOG,NAME,STATUS): passes on a zero status with the
# bench's pass line and no failure or simulator error in the log
define simulation_verdict
if [ $(3) -eq 0 ] && grep -q '^$(2) PASS' $(1) && ! grep -Eq '$(2) FAIL|$(SIM_ERRORS)' $(1); then \
  grep '^$(2) PASS' $(1); \
else \
  tail -n 20 $(1); \
  echo "$(2) failed, status $(3), log $(1)"; exit 1; \
fi
endef

# chain lengths of the stitched netlist, checked against the chain table
scan_lengths = mkdir -p $(SIMCHECKS) && $(PYTHON_EXE) tests/scan_shift/chains.py constraints/scan_chains.tcl \
	$(LAYOUT)/scan_chains.tsv $(LAYOUT)/final.v $(SIMCHECKS)/scan_lengths.hex

scan-shift: $(LAYOUT)/final.odb
	@$(scan_lengths)
	@chains=$$(wc -l < $(SIMCHECKS)/scan_lengths.hex); status=0; \
	$(call simulate,scan_shift_tb,$(SIMCHECKS)/scan_shift.log,$(SIM_MODELS) $(LAYOUT)/final.v \
	  tests/scan_shift/scan_shift_tb.sv,CHAINS=$$chains,+lengths=$(SIMCHECKS)/scan_lengths.hex) || status=$$?; \
	$(call simulation_verdict,$(SIMCHECKS)/scan_shift.log,SCAN SHIFT,$$status)

# the first flop of chain 5 bypassed in a copy of the netlist must fail
scan-shift-fails: $(LAYOUT)/final.odb
	@$(scan_lengths)
	@$(PYTHON_EXE) tests/cases/skip_scan_flop.py $(LAYOUT)/final.v $(LAYOUT)/scan_chains.tsv 5 \
	  $(SIMCHECKS)/skip_scan_flop.v
	@chains=$$(wc -l < $(SIMCHECKS)/scan_lengths.hex); \
	if $(call simulate,scan_shift_tb,$(SIMCHECKS)/scan_shift_bad.log,$(SIM_MODELS) $(SIMCHECKS)/skip_scan_flop.v \
	  tests/scan_shift/scan_shift_tb.sv,CHAINS=$$chains,+lengths=$(SIMCHECKS)/scan_lengths.hex); then \
	  echo "the scan shift passed tests/cases/skip_scan_flop.py"; exit 1; fi
	@grep -q '^scan shift: chain 5 ' $(SIMCHECKS)/scan_shift_bad.log || { echo "chain 5 not reported"; exit 1; }
	@grep -E '^scan shift: chain|SCAN SHIFT FAIL' $(SIMCHECKS)/scan_shift_bad.log
	@echo "broken chain refused as expected"

# no unknown control output after reset, from the RTL
four-state: $(FILE_LIST) $(RTL)
	@mkdir -p $(SIMCHECKS)
	@status=0; \
	$(call simulate,four_state_tb,$(SIMCHECKS)/four_state.log,$(SIM_MODELS) $(RTL) tests/four_state/four_state_tb.sv) \
	  || status=$$?; \
	$(call simulation_verdict,$(SIMCHECKS)/four_state.log,FOUR STATE,$$status)

# a register without its reset, patched into a copy of the RTL, must fail
FOUR_STATE_BAD := $(SIMCHECKS)/four_state_bad
four-state-fails: $(FILE_LIST) $(RTL) tests/cases/skid_count_no_reset.patch
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@cp --parents $(RTL) $(FOUR_STATE_BAD)
	@patch -s -d $(FOUR_STATE_BAD) -p1 < tests/cases/skid_count_no_reset.patch
	@if $(call simulate,four_state_tb,$(SIMCHECKS)/four_state_bad.log,$(SIM_MODELS) \
	  $(addprefix $(FOUR_STATE_BAD)/,$(RTL)) tests/four_state/four_state_tb.sv); then \
	  echo "the four-state run passed tests/cases/skid_count_no_reset.patch"; exit 1; fi
	@grep 'FOUR STATE FAIL' $(SIMCHECKS)/four_state_bad.log || { echo "no unknown output reported"; exit 1; }
	@echo "missing reset refused as expected"

.PHONY: views check-views check-views-fails
VIEWS := $(BUILD)/views
VIEW_WORK := $(LAYOUT)/views
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
              $(foreach corner,slow typical fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)
VIEW_VARIABLES := IN_DB=$(LAYOUT)/final.odb VIEWS=$(VIEWS) WORK_DIR=$(VIEW_WORK)

# hand-off views of the routed block, with the Liberty and parasitics of each
# corner written in a session of its own
views: $(LAYOUT)/final.odb $(LAYOUT)/final.gds
	rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(LAYOUT)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(LAYOUT)/final.v $(VIEWS)/$(DESIGN).v
	$(call layout,flow/views_out.tcl,$(VIEW_WORK)/slow.log,$(VIEW_VARIABLES) CORNER=slow BLOCK_VIEWS=1)
	$(call layout,flow/views_out.tcl,$(VIEW_WORK)/typical.log,$(VIEW_VARIABLES) CORNER=typical)
	$(call layout,flow/views_out.tcl,$(VIEW_WORK)/fast.log,$(VIEW_VARIABLES) CORNER=fast)
	@grep -h '^views:' $(foreach corner,slow typical fast,$(VIEW_WORK)/$(corner).log)
	@ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(PYTHON_EXE) flow/check_views.py $(VIEWS) $(DESIGN)

check-views:
	$(PYTHON_EXE) flow/check_views.py $(VIEWS) $(DESIGN)

# the fast view with the slow view's delays, as a session with both corners
# loaded writes it, must fail the check; the other views are linked
VIEWS_BAD := $(BUILD)/views_bad
check-views-fails:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/$$file; done
	@rm $(VIEWS_BAD)/$(DESIGN)_fast.lib
	@sed '/^  cell (/,$$d' $(VIEWS)/$(DESIGN)_fast.lib > $(VIEWS_BAD)/$(DESIGN)_fast.lib
	@sed -n '/^  cell (/,$$p' $(VIEWS)/$(DESIGN)_slow.lib >> $(VIEWS_BAD)/$(DESIGN)_fast.lib
	@if $(PYTHON_EXE) flow/check_views.py $(VIEWS_BAD) $(DESIGN) > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "the check passed the slow delays in the fast view"; exit 1; fi
	@grep -q 'clock-to-output arcs are not faster' $(VIEWS_BAD)/check.log || { tail $(VIEWS_BAD)/check.log; exit 1; }
	@grep 'FAULT' $(VIEWS_BAD)/check.log
	@echo "slow delays in the fast view refused as expected"
