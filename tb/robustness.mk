# workload and oversubscribed from the listed start states, and unleaved from
# the sign-off start, outside CI

ROBUSTNESS_STARTS ?= tb/robustness_starts tb/robustness_starts_further
ROBUSTNESS_OUT    ?= runs/robustness-$(DESIGN).rst
ROBUSTNESS_TITLE  ?= Workload and oversubscribed over start states ($(DESIGN))

.PHONY: robustness

robustness: $(BENCH_BINARY)
	python3 tb/robustness.py --binary $(BENCH_BINARY) $(foreach list,$(ROBUSTNESS_STARTS),--starts $(list)) \
	  --work $(BENCH_WORK)/robustness --out $(ROBUSTNESS_OUT) \
	  --title "$(ROBUSTNESS_TITLE)" --jobs $(BENCH_THREADS)
