# ECO 1 on the release 1.0 database

ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_CONFIG = signoff/nefyn_lsr_eco1.toml
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch

.PHONY: eco1-sources eco1-bench eco1-function

# Copy the frozen sources and apply the patches
# A patch that needs fuzz or an offset fails, so that a patch written against other
# sources is never applied by approximation.
eco1-sources:
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  out=$$(patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch) || { echo "$$out"; exit 1; }; \
	  if echo "$$out" | grep -q "offset\|fuzz"; then echo "$$out"; echo "eco1: $$patch does not apply exactly"; exit 1; fi; \
	done
	@echo "eco1: patched sources in $(ECO1_SRC)"

# Lock, design and bench checks on the patched sources
eco1-bench: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# The same with mutants and coverage
eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco1_function -j $(NUM_CORES)
