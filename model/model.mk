# MURPHI MODELS
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_MODELS := protocol pipeline
MURPHI_BINARIES := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)
MURPHI_SOURCES := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)

# Two verifier threads. A model that runs past five minutes fails and is cut down.
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off --colour off
MURPHI_TIMEOUT := 300

$(MURPHI_SOURCES): $(MURPHI_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MURPHI_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BINARIES): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; timeout gives 124 when the limit is reached.
model: $(MURPHI_BINARIES)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  echo "$$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -A2 '^State Space Explored' $$log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "$$name: ran past $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -m5 -i 'failed\|violated\|deadlock\|error' $$log; echo "$$name: FAILED, see $$log"; exit 1; \
	  fi; \
	done
