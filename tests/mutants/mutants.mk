# mutants of the changed admission logic, each of which the bench must catch,
# beside those that the sign-off command draws

MUTANT_JOBS ?= 4
MUTANT_TB   ?= tb
MUTANT_OUT   = $(BUILD)/mutants

.PHONY: mutants-admission mutants-admission-fails

mutants-admission:
	@mkdir -p $(MUTANT_OUT)
	python3 tests/mutants/run.py --list tests/mutants/admission.txt --tb $(MUTANT_TB) --jobs $(MUTANT_JOBS) --check \
	  --title "Mutants of admission before a symbol" \
	  --work $(MUTANT_OUT)/admission --out $(MUTANT_OUT)/admission.rst

# An edit of a comment changes no run, so the check must fail and name it as
# the survivor. Status 1 is a survivor, any other failure is 2.
MUTANT_COMMENT := comment_only\trtl/sym_timer.sv\t// expected cycles to the next rx_sym_start\t// cycles to the next rx_sym_start\tcomment edited

mutants-admission-fails:
	@rm -rf $(MUTANT_OUT)/comment && mkdir -p $(MUTANT_OUT)/comment
	@printf '$(MUTANT_COMMENT)\n' > $(MUTANT_OUT)/comment/list.txt
	@status=0; \
	python3 tests/mutants/run.py --list $(MUTANT_OUT)/comment/list.txt --tb $(MUTANT_TB) --jobs $(MUTANT_JOBS) \
	  --title "Mutant of a comment" --work $(MUTANT_OUT)/comment/work --out $(MUTANT_OUT)/comment/table.rst \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check gave status $$status, not 1 for a survivor"; exit 1; fi
	@grep -q '^comment_only .* SURVIVED ' $(MUTANT_OUT)/comment/table.rst \
	  || { echo "comment_only not named as a survivor"; exit 1; }
	@grep '^comment_only ' $(MUTANT_OUT)/comment/table.rst
	@echo "comment edit reported as a survivor as expected"

# The admission check of tests/admission/: reference models of the admission
# decision bound into sym_timer, sym_mapper and dtu_framer, through every run
# of the bench and the unit benches of those units. It must pass on the RTL,
# and must fail once on a mutant that it is there to catch.
ADMISSION_OUT     = $(BUILD)/admission
ADMISSION_THREADS ?= 2
ADMISSION_MUTANT  ?= rate_quarter

.PHONY: admission-check admission-check-fails

admission-check:
	python3 tests/admission/check.py --tb $(MUTANT_TB) --build-threads $(ADMISSION_THREADS) \
	  --work $(ADMISSION_OUT)/check

# Status 1 is a failed check, any other status means it did not run. The
# failure must be a difference flagged by a model, not a failure of the bench.
admission-check-fails:
	@rm -rf $(ADMISSION_OUT)/fails && mkdir -p $(ADMISSION_OUT)/fails
	@status=0; \
	python3 tests/admission/check.py --tb $(MUTANT_TB) --build-threads $(ADMISSION_THREADS) \
	  --mutant $(ADMISSION_MUTANT) --list tests/mutants/admission.txt \
	  --work $(ADMISSION_OUT)/fails/work > $(ADMISSION_OUT)/fails/check.log 2>&1 || status=$$?; \
	cat $(ADMISSION_OUT)/fails/check.log; \
	if [ $$status -ne 1 ]; then echo "the check gave status $$status, not 1 for a failure"; exit 1; fi; \
	grep -q '^ADMISSION CHECK FAIL: .* [1-9][0-9]* with a difference flagged by a model' $(ADMISSION_OUT)/fails/check.log \
	  || { echo "no model flagged a difference on mutant $(ADMISSION_MUTANT)"; exit 1; }; \
	echo "admission check failed on mutant $(ADMISSION_MUTANT) as expected"
