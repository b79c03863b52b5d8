# release abstract and routed DEF, against which the block's pins,
# obstructions and outline are held
RELEASE_COMMIT := 8728a05
RELEASE_DIR = $(abspath $(BUILD))/release-1.1
RELEASE_LEF = $(RELEASE_DIR)/dtu_tx.lef
ABSTRACT_BAD = $(abspath $(BUILD))/abstract_bad
ABSTRACT_PIN := pkt_data[3]

.PHONY: abstract-release abstract-compare abstract-compare-fails macro-compare macro-compare-fails release-pins

# The release tree is built by its own Makefile in a folder of its own. The
# variables of this make (MAKEFLAGS and BUILD in the environment) are taken
# away, because they would point that build at this one's folders.
abstract-release:
	@commit=$$(git rev-parse --verify $(RELEASE_COMMIT)^{commit}) || exit 1; \
	if [ -f $(RELEASE_LEF) ] && [ -f $(RELEASE_DIR)/final.def ] && [ "$$(cat $(RELEASE_DIR)/commit 2>/dev/null)" = "$$commit" ]; then \
	  echo "abstract-release: $(RELEASE_LEF) was built from $$commit"; exit 0; fi; \
	rm -rf $(RELEASE_DIR)/tree $(RELEASE_DIR)/commit $(RELEASE_LEF) $(RELEASE_DIR)/final.def && mkdir -p $(RELEASE_DIR)/tree && \
	git archive $$commit | tar -x -C $(RELEASE_DIR)/tree || exit 1; \
	start=$$(date +%s); \
	echo "abstract-release: building $$commit in $(RELEASE_DIR)/tree"; \
	(cd $(RELEASE_DIR)/tree && env -u MAKEFLAGS -u MFLAGS -u BUILD make THREADS=$(THREADS) views) \
	  > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }; \
	cp $(RELEASE_DIR)/tree/build/dtu_tx/views/dtu_tx.lef $(RELEASE_LEF) && \
	cp $(RELEASE_DIR)/tree/build/dtu_tx/layout/final.def $(RELEASE_DIR)/final.def && echo $$commit > $(RELEASE_DIR)/commit; \
	echo "abstract-release: $(RELEASE_LEF) in $$(( ($$(date +%s) - start) / 60 )) minutes"

abstract-compare:
	@test -f $(RELEASE_LEF) || { echo "no $(RELEASE_LEF): make abstract-release first"; exit 1; }
	$(PYTHON_EXE) flow/compare_abstract.py $(RELEASE_LEF) $(VIEWS)/dtu_tx.lef

# one pin of the release abstract moved along the left edge by a Metal3 pitch
abstract-compare-fails:
	@test -f $(RELEASE_LEF) || { echo "no $(RELEASE_LEF): make abstract-release first"; exit 1; }
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@awk -v pin='$(ABSTRACT_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 0.48); $$5 = sprintf("%.3f", $$5 + 0.48); moved = 1 } \
	  { print } END { exit !moved }' $(RELEASE_LEF) > $(ABSTRACT_BAD)/dtu_tx.lef || { echo "no pin $(ABSTRACT_PIN) to move"; exit 1; }
	@$(PYTHON_EXE) flow/compare_abstract.py $(RELEASE_LEF) $(ABSTRACT_BAD)/dtu_tx.lef > $(ABSTRACT_BAD)/compare.log 2>&1; \
	status=$$?; cat $(ABSTRACT_BAD)/compare.log; \
	if [ $$status -ne 1 ]; then echo "the comparison ended with status $$status on a moved pin, not 1"; exit 1; fi
	@grep -F 'pin $(ABSTRACT_PIN): ' $(ABSTRACT_BAD)/compare.log | grep -q 'moved to' || { echo "pin $(ABSTRACT_PIN) not named"; exit 1; }
	@grep -q 'FAIL, 1 difference in' $(ABSTRACT_BAD)/compare.log || { echo "more than the moved pin reported"; exit 1; }
	@echo "moved pin $(ABSTRACT_PIN) refused as expected"

# macro places and orientations of the routed DEF against the release's
macro-compare:
	@test -f $(RELEASE_DIR)/final.def || { echo "no $(RELEASE_DIR)/final.def: make abstract-release first"; exit 1; }
	$(PYTHON_EXE) flow/compare_macros.py $(RELEASE_DIR)/final.def $(LAYOUT)/final.def

# line 2's staging SRAM moved up by one row in a copy of the release DEF
macro-compare-fails:
	@test -f $(RELEASE_DIR)/final.def || { echo "no $(RELEASE_DIR)/final.def: make abstract-release first"; exit 1; }
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@awk '$$2 == "u_line2.u_staging.u_sram.u_macro" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 3780; break } } \
	  { print }' $(RELEASE_DIR)/final.def > $(ABSTRACT_BAD)/final.def
	@status=0; $(PYTHON_EXE) flow/compare_macros.py $(RELEASE_DIR)/final.def $(ABSTRACT_BAD)/final.def \
	  > $(ABSTRACT_BAD)/macros.log 2>&1 || status=$$?; cat $(ABSTRACT_BAD)/macros.log; \
	if [ $$status -ne 1 ]; then echo "the comparison ended with status $$status on a moved macro, not 1"; exit 1; fi
	@grep -q '^macro u_line2.u_staging.u_sram.u_macro: ' $(ABSTRACT_BAD)/macros.log || { echo "moved macro not named"; exit 1; }
	@echo "moved macro refused as expected"

# the pin places of the release, which the floorplan takes when they are
# frozen (flow/settings.tcl); the file is committed
release-pins: abstract-release
	$(PYTHON_EXE) flow/pins_from_def.py $(RELEASE_DIR)/final.def flow/release_pins.tcl \
	  "the routed DEF of release 1.1 (commit $(RELEASE_COMMIT), make abstract-release)"
