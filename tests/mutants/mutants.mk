# mutants of the changed admission logic, each of which the bench must catch,
# beside those that the sign-off command draws

MUTANT_JOBS ?= 4
MUTANT_TB   ?= tb
MUTANT_OUT   = $(BUILD)/mutants

.PHONY: mutants-admission mutants-admission-fails

mutants-admission:
	@mkdir -p $(MUTANT_OUT)
	python3 tests/mutants/run.py --list tests/mutants/admission.txt --tb $(MUTANT_TB) --jobs $(MUTANT_JOBS) \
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
