# Murphi models of the fill, tracker, hold and replay protocol (rumur)

MODEL_DIR        ?= build/model
MODEL_NAMES      := message pipeline
MODEL_THREADS    ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR            ?= rumur
MODEL_CC         ?= gcc
RUMUR_FLAGS      := --threads $(MODEL_THREADS) --set-capacity 268435456
MODEL_CFLAGS     := -std=c11 -O2 -mcx16

MODEL_BINS     := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_BAD_BINS := $(MODEL_NAMES:%=$(MODEL_DIR)/%_bad)

.PHONY: model model-bad

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: murphi/%.m | $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%_bad.m): $(MODEL_DIR)/%_bad.m: murphi/%.m tests/cases/murphi_%_bad.patch | $(MODEL_DIR)
	patch --silent --output=- $< tests/cases/murphi_$*_bad.patch > $@.tmp
	mv $@.tmp $@

$(MODEL_NAMES:%=$(MODEL_DIR)/%_bad.c): $(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BINS) $(MODEL_BAD_BINS): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own "No error found".
model: $(MODEL_BINS)
	@cd $(MODEL_DIR) && for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) ./$$name > $$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$name.log); \
	  echo "$$name: exit $$status after $$seconds s: $$summary"; \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$name.log; then \
	    grep -E 'failed|error' $$name.log | grep -v 'states explored' | head -5; \
	    echo "$$name: FAIL, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done; echo "model: PASS"

# Each patch names the error it must cause on its second line (expect: TEXT).
model-bad: $(MODEL_BAD_BINS)
	@cd $(MODEL_DIR) && for name in $(MODEL_NAMES); do \
	  expected=$$(sed -n '2s/^expect: //p' $(CURDIR)/tests/cases/murphi_$${name}_bad.patch); \
	  if [ -z "$$expected" ]; then echo "$${name}_bad: FAIL, patch names no expected error"; exit 1; fi; \
	  timeout $(MODEL_TIME_LIMIT) ./$${name}_bad > $${name}_bad.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $${name}_bad.log \
	     && grep -qF "$$expected" $${name}_bad.log; then \
	    echo "$${name}_bad: failed as expected ($$expected)"; \
	  else \
	    echo "$${name}_bad: FAIL, exit $$status without the expected error ($$expected)"; exit 1; \
	  fi; \
	done; echo "model-bad: PASS"
