MODEL_BUILD := build/model
MODEL_THREADS := 4
MODELS := retransmission replay_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log \
	    || { echo "model $$name gave no verdict"; exit 1; }; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	done

# deadlock is checked by the models' own invariants, because the
# environment rules are always enabled
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
