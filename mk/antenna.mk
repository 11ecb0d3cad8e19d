# Antenna ratios of the finished GDS without the protection diodes' credit

# The sign-off command's antenna check reads the database, where the SRAM macros' pins
# have no antenna values, and the kit's deck credits a diode that only a higher metal
# joins. scripts/antenna_strict.sh runs a stricter copy of the kit's deck on the GDS.
# It takes about 17 minutes at 8 threads on the finished chip.
ANTENNA_GDS ?= $(FLOW_RESULTS)/nefyn_lsr.gds
ANTENNA_OUT ?= $(CHECKS)/antenna_strict
ANTENNA_THREADS ?= $(NUM_CORES)

.PHONY: antenna-strict antenna-strict-fault-check

antenna-strict:
	@mkdir -p $(CHECKS)
	@scripts/antenna_strict.sh $(ANTENNA_GDS) nefyn_lsr $(ANTENNA_OUT) $(ANTENNA_THREADS) > $(ANTENNA_OUT).log 2>&1; \
	status=$$?; grep -E "^(antenna_strict|ANTENNA_STRICT)" $(ANTENNA_OUT).log; \
	[ $$status -eq 0 ] && tail -n 1 $(ANTENNA_OUT).log | grep -q "^ANTENNA_STRICT PASS"

# The check on a copy with the antenna diode cell emptied, which must report markers on
# the metal ratios, and on a file that is not a GDS, which must fail
ANTENNA_FAULT = $(CHECKS)/antenna_fault
antenna-strict-fault-check:
	@rm -rf $(ANTENNA_FAULT)
	@mkdir -p $(ANTENNA_FAULT)
	@$(PYTHON_EXE) tests/cases/antenna_no_diodes.py $(ANTENNA_GDS) $(ANTENNA_FAULT)/no_diodes.gds \
	  || { echo "checks: the copy without diodes could not be written"; exit 1; }
	@echo "not a layout" > $(ANTENNA_FAULT)/garbled.gds
	@for variant in no_diodes garbled; do \
	  echo "checks: antenna-strict on the $$variant copy"; \
	  if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_FAULT)/$$variant.gds \
	      ANTENNA_OUT=$(ANTENNA_FAULT)/$$variant; then \
	    echo "checks: make antenna-strict passed the $$variant copy, but it must fail"; exit 1; \
	  fi; \
	done
	@grep -qE "^antenna_strict: Ant\.b_(Metal|TopMetal)[0-9]: [1-9][0-9]* markers" $(ANTENNA_FAULT)/no_diodes.log \
	  || { echo "checks: the antenna check failed, but not on a metal ratio of the copy without diodes"; exit 1; }
	@grep -qE "^antenna_strict: klayout ended with status|^antenna_strict: the deck did not reach" $(ANTENNA_FAULT)/garbled.log \
	  || { echo "checks: the antenna check failed, but not on the unreadable GDS"; exit 1; }
	@echo "checks: the antenna check rejects the copy without diodes and the unreadable GDS"
