# Murphi models

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODELS := bank_pipeline buffer_handoff
MODEL ?= bank_pipeline
FAULT ?= 1

.PHONY: model model-fault

# Check every model; a run past five minutes fails
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	@for name in $(MODELS); do \
	    echo "model: generating $$name"; \
	    rumur --threads $(MODEL_THREADS) --set-capacity 1000000000 --output $(MODEL_BUILD)/$$name.c $(CURDIR)/model/$$name.m || exit 1; \
	    cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	    echo "model: checking $$name, at most $(MODEL_SECONDS) s"; \
	    timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    grep -v "states explored\|liveness constraints proved" $(MODEL_BUILD)/$$name.log | tail -n 12; \
	    [ $$status -ne 124 ] || echo "model: $$name ran past $(MODEL_SECONDS) s"; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Check one broken variant (MODEL=name FAULT=n, listed at the top of each
# model); the verifier must find the error, so this target fails
model-fault:
	@command -v rumur >/dev/null || { echo "model-fault: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(FAULT);/' model/$(MODEL).m > $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m
	grep -q '^  FAULT: $(FAULT);' $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m
	rumur --threads $(MODEL_THREADS) --set-capacity 1000000000 --output $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).c $(CURDIR)/$(MODEL_BUILD)/$(MODEL)_fault$(FAULT).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(MODEL)_fault$(FAULT) $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).c -lpthread
	@echo "model-fault: checking $(MODEL) variant $(FAULT), which must show an error"
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(MODEL)_fault$(FAULT) > $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).log 2>&1; \
	status=$$?; \
	grep -E "Assertion failed|read of undefined|failed liveness|^Rule|^Startstate|error\(s\)|rules fired" $(MODEL_BUILD)/$(MODEL)_fault$(FAULT).log; \
	exit $$status
