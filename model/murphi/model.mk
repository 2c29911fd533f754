# PROTOCOL MODELS

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc
RUMUR ?= rumur
MODEL_VERIFY = RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC) MODEL_THREADS=$(MODEL_THREADS) \
               sh $(MODEL_DIR)/verify.sh

MODEL_NAMES := switchover lookup_pipeline
MODEL_VARIANTS := switchover:1 switchover:2 switchover:3 switchover:4 \
                  lookup_pipeline:1 lookup_pipeline:2 lookup_pipeline:3 lookup_pipeline:4

.PHONY: model model-variants model-rumur

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "make model: rumur is not installed. Install the Debian package rumur (apt-get install rumur) and run again." >&2; \
	  exit 1; }

model: model-rumur
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  if $(MODEL_VERIFY) $$name 0 $(MODEL_BUILD); then \
	    echo "  PASS"; \
	  else \
	    echo "  FAIL, see $(MODEL_BUILD)/$$name-0.log"; \
	    grep -E -A2 'error trace for|not hit' $(MODEL_BUILD)/$$name-0.log | head -8; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each variant breaks one rule of the design and must be caught. One
# thread keeps the search breadth-first, so the trace is the shortest.
model-variants: MODEL_THREADS = 1
model-variants: model-rumur
	@missed=0; \
	for pair in $(MODEL_VARIANTS); do \
	  name=$${pair%%:*}; variant=$${pair##*:}; \
	  $(MODEL_VERIFY) $$name $$variant $(MODEL_BUILD); status=$$?; \
	  log=$(MODEL_BUILD)/$$name-$$variant.log; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$log; then \
	    echo "  caught: $$(grep -A2 'error trace for' $$log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "  NOT CAUGHT, see $$log"; \
	    missed=1; \
	  fi; \
	done; \
	exit $$missed
