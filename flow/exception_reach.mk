# endpoints that each timing exception reaches in the func and shift modes,
# on the routed layout; both modes read both constraint files, as sign-off
# does. The database is no prerequisite, because its rule would run the flow
# again into LAYOUT. The names are expanded late, since this file may be
# included before BUILD and LAYOUT are set.
REACH_DIR = $(BUILD)/exception_reach
REACH_DB = $(LAYOUT)/final.odb
REACH_SDC = constraints/dtu_tx.sdc constraints/dtu_tx_scan.sdc
SIGNOFF_REPORT ?=

.PHONY: exception-reach exception-reach-fails
exception-reach:
	@test -f $(REACH_DB) || { echo "no database $(REACH_DB)"; exit 1; }
	rm -rf $(REACH_DIR) && mkdir -p $(REACH_DIR)
	$(call layout,flow/exception_reach.tcl,$(REACH_DIR)/func.log,IN_DB=$(REACH_DB) SIGNOFF_MODE=func \
	  SDC="$(REACH_SDC)" REPORT=$(REACH_DIR)/func.tsv)
	$(call layout,flow/exception_reach.tcl,$(REACH_DIR)/shift.log,IN_DB=$(REACH_DB) SIGNOFF_MODE=shift \
	  SDC="$(REACH_SDC)" REPORT=$(REACH_DIR)/shift.tsv)
	$(PYTHON_EXE) flow/exception_reach.py --out $(REACH_DIR)/exception_reach.rst \
	  $(if $(SIGNOFF_REPORT),--signoff $(SIGNOFF_REPORT)) $(REACH_DIR)/func.tsv $(REACH_DIR)/shift.tsv
	@echo "table in $(REACH_DIR)/exception_reach.rst"

# a false path to every register data pin, added to a copy of the func
# constraints with a reason that names only the scan enable, must be flagged.
# The release constraints raise flags of their own, so the test looks for the
# added line among them.
exception-reach-fails:
	@test -f $(REACH_DB) || { echo "no database $(REACH_DB)"; exit 1; }
	rm -rf $(REACH_DIR)_wide && mkdir -p $(REACH_DIR)_wide
	cp constraints/dtu_tx.sdc $(REACH_DIR)_wide/dtu_tx.sdc
	printf '%s\n' '' '# the scan enable is held low in functional operation' \
	  'set_false_path -to [all_registers -data_pins]' >> $(REACH_DIR)_wide/dtu_tx.sdc
	$(call layout,flow/exception_reach.tcl,$(REACH_DIR)_wide/func.log,IN_DB=$(REACH_DB) SIGNOFF_MODE=func \
	  SDC="$(REACH_DIR)_wide/dtu_tx.sdc constraints/dtu_tx_scan.sdc" REPORT=$(REACH_DIR)_wide/func.tsv)
	@line=$$(wc -l < $(REACH_DIR)_wide/dtu_tx.sdc); status=0; \
	$(PYTHON_EXE) flow/exception_reach.py --fail-on-flag --out $(REACH_DIR)_wide/exception_reach.rst \
	  $(REACH_DIR)_wide/func.tsv > $(REACH_DIR)_wide/flags.txt || status=$$?; \
	cat $(REACH_DIR)_wide/flags.txt; \
	if [ $$status -ne 1 ]; then echo "the report ended with status $$status, not 1"; exit 1; fi; \
	grep -q "^FLAG: func dtu_tx.sdc:$$line reaches flop data at" $(REACH_DIR)_wide/flags.txt \
	  || { echo "the false path at dtu_tx.sdc:$$line was not flagged"; exit 1; }
	@echo "over-wide exception flagged as expected"
