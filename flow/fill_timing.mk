.PHONY: fill-timing fill-timing-fails
FILL_TIMING = $(BUILD)/fill_timing
FILL_RUNS := func:slow func:typical func:fast shift:slow shift:typical shift:fast
FILL_PATHS ?= 50
# the constraints of the layout measured, where it is not the working tree's
FILL_CONSTRAINTS ?= constraints

# $(call fill_session,WORK_DIR,MODE:CORNER,FILL,VARIABLES): a recipe line of
# its own for each session, so that a failed session stops make
define fill_session
$(call layout,flow/fill_timing.tcl,$(1)/$(subst :,_,$(2))_$(3).log,IN_DB=$(LAYOUT)/final.odb \
  FILL_BOXES=$(1)/fill_boxes.txt WORK_DIR=$(1) MODE=$(word 1,$(subst :, ,$(2))) \
  CORNER=$(word 2,$(subst :, ,$(2))) FILL=$(3) CONSTRAINTS=$(FILL_CONSTRAINTS) $(4))

endef

# The layout is taken as it stands and never built here: a layout folder
# copied without its sum files would otherwise be built anew from the RTL.
FILL_INPUTS = $(foreach file,$(1),test -f $(file) || { echo "no $(file): make finish first"; exit 1; };)

# worst setup and hold slack of the routed database without fill, with the
# metal fill of the final GDS, and with that fill grounded, in each mode and
# corner, each in a session of its own; fails where the fill leaves a check
# with negative slack
fill-timing:
	@$(call FILL_INPUTS,$(LAYOUT)/final.odb $(LAYOUT)/final.gds)
	rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)
	$(PYTHON_EXE) flow/fill_timing.py boxes $(LAYOUT)/final.gds $(FILL_TIMING)/fill_boxes.txt
	$(foreach run,$(FILL_RUNS),$(foreach fill,none floating grounded,\
	  $(call fill_session,$(FILL_TIMING),$(run),$(fill),PATHS=$(FILL_PATHS))))
	$(PYTHON_EXE) flow/fill_timing.py summary $(FILL_TIMING) $(FILL_TIMING)/summary.tsv $(FILL_RUNS)

# three bad inputs, each at func and slow: the GDS before fill must be
# refused, 0.05 pF more on each net of the worst setup path must turn that
# slack negative, and a fill box that no wire comes near must be refused,
# since the extraction must see the fill
FILL_BAD = $(BUILD)/fill_timing_bad
fill-timing-fails:
	@$(call FILL_INPUTS,$(LAYOUT)/final.odb $(LAYOUT)/final.gds $(LAYOUT)/unfilled.gds)
	rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)/load $(FILL_BAD)/far
	@if $(PYTHON_EXE) flow/fill_timing.py boxes $(LAYOUT)/unfilled.gds $(FILL_BAD)/unfilled.txt \
	    > $(FILL_BAD)/unfilled.log 2>&1; then \
	  echo "the GDS before fill passed"; exit 1; fi
	@grep '^fill_timing: no fill in ' $(FILL_BAD)/unfilled.log || { cat $(FILL_BAD)/unfilled.log; exit 1; }
	$(PYTHON_EXE) flow/fill_timing.py boxes $(LAYOUT)/final.gds $(FILL_BAD)/load/fill_boxes.txt
	$(call fill_session,$(FILL_BAD)/load,func:slow,none,PATHS=5)
	$(call fill_session,$(FILL_BAD)/load,func:slow,floating,PATHS=5 EXTRA_LOAD=0.05)
	$(call fill_session,$(FILL_BAD)/load,func:slow,grounded,PATHS=5)
	@grep -h 'pF added to' $(FILL_BAD)/load/func_slow_floating.log
	@if $(PYTHON_EXE) flow/fill_timing.py summary $(FILL_BAD)/load $(FILL_BAD)/load/summary.tsv func:slow \
	    > $(FILL_BAD)/load/summary.log 2>&1; then \
	  cat $(FILL_BAD)/load/summary.log; echo "the summary passed 0.05 pF more on the worst setup path"; exit 1; fi
	@grep -q '^FAULT: setup slack -.* in func at slow with fill$$' $(FILL_BAD)/load/summary.log \
	  || { cat $(FILL_BAD)/load/summary.log; echo "no setup fault reported"; exit 1; }
	@cat $(FILL_BAD)/load/summary.log
	grep -E '^(units|die) ' $(FILL_BAD)/load/fill_boxes.txt > $(FILL_BAD)/far/fill_boxes.txt
	printf 'layer Metal5 1\nbox Metal5 100 100 1100 1100\n' >> $(FILL_BAD)/far/fill_boxes.txt
	$(call fill_session,$(FILL_BAD)/far,func:slow,none,PATHS=5)
	$(call fill_session,$(FILL_BAD)/far,func:slow,floating,PATHS=5)
	$(call fill_session,$(FILL_BAD)/far,func:slow,grounded,PATHS=5)
	@if $(PYTHON_EXE) flow/fill_timing.py summary $(FILL_BAD)/far $(FILL_BAD)/far/summary.tsv func:slow \
	    > $(FILL_BAD)/far/summary.log 2>&1; then \
	  cat $(FILL_BAD)/far/summary.log; echo "the summary passed a fill box that no wire comes near"; exit 1; fi
	@grep '^fill_timing: the extraction does not see the floating fill' $(FILL_BAD)/far/summary.log \
	  || { cat $(FILL_BAD)/far/summary.log; echo "the unseen fill was not reported"; exit 1; }
	@echo "unfilled GDS, large load and unseen fill refused as expected"
