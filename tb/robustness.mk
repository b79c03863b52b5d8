# workload and oversubscribed from the listed start states, outside CI

ROBUSTNESS_OUT   ?= runs/robustness.rst
ROBUSTNESS_TITLE ?= Workload and oversubscribed over start states

.PHONY: robustness

robustness: $(BENCH_BINARY)
	python3 tb/robustness.py --binary $(BENCH_BINARY) --starts tb/robustness_starts \
	  --work $(BENCH_BUILD)/robustness --out $(ROBUSTNESS_OUT) \
	  --title "$(ROBUSTNESS_TITLE)" --jobs $(BENCH_THREADS)
