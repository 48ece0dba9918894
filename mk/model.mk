# Murphi models, run by hand and not in CI

MODEL_DIR := build/model
MODEL_NAMES := dir_protocol bank_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    sed -n '/error trace for/,/End of the error trace/p' $$log | head -n 200; \
	    echo "model $$name: FAIL, exit $$code, see $$log"; status=1; \
	  else \
	    echo "model $$name: PASS, $$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
