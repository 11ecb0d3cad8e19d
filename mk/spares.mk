# Spare cells and revision code of releases 1.2 and 1.3

SPARES_ODB ?= $(ECO2_ODB)
SPARES_ISLANDS ?= $(ECO2_RESULTS)/eco2_islands.tsv
SPARES_CHECKS = $(ECO2)/checks
SPARES_LOG ?= spares

# Every flip-flop needs a spare of each type within 300 um, and the revision code is
# the low byte of ID: 0x03 in release 1.2, 0x04 in release 1.3 (ECO 3's checks set it).
SPARES_REVISION ?= 0x03
SPARES_LIMITS = SPARE_REACH_UM=300 SPARE_SHARE_MIN_PCT=1 SPARE_SHARE_MAX_PCT=2 REVISION_CODE=$(SPARES_REVISION)
SPARES_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: spare-check spare-check-fault-check

# Islands, hook-up, reach and revision cells on the database
spare-check:
	@mkdir -p $(dir $(SPARES_CHECKS)/$(SPARES_LOG))
	@ODB=$(SPARES_ODB) ISLANDS=$(SPARES_ISLANDS) $(SPARES_LIMITS) $(SPARES_OPENROAD) scripts/check_spares.tcl \
	  > $(SPARES_CHECKS)/$(SPARES_LOG).log 2>&1; status=$$?; \
	grep -E "^(spares|SPARES)|Error" $(SPARES_CHECKS)/$(SPARES_LOG).log; \
	if ! tail -n 1 $(SPARES_CHECKS)/$(SPARES_LOG).log | grep -qE "^SPARES (PASS|FAIL)"; then \
	  echo "SPARES FAIL the check ended without a verdict, log $(SPARES_CHECKS)/$(SPARES_LOG).log"; exit 1; \
	fi; \
	[ $$status -eq 0 ] && tail -n 1 $(SPARES_CHECKS)/$(SPARES_LOG).log | grep -q "^SPARES PASS"

# The check on copies with one island removed, one spare input open and one revision
# cell removed, each of which must fail on its own fault
SPARES_FAULT = $(SPARES_CHECKS)/spares_fault
SPARES_FAULT_ISLAND = 07
SPARES_FAULT_PIN = spare_12_nor3_1_0/B
SPARES_FAULT_BIT = 5
spare-check-fault-check:
	@rm -rf $(SPARES_FAULT)
	@mkdir -p $(SPARES_FAULT)
	@for case in spares_island_removed spares_input_open revision_cell_removed; do \
	  ODB=$(SPARES_ODB) OUT=$(SPARES_FAULT)/$$case.odb ISLAND=$(SPARES_FAULT_ISLAND) PIN=$(SPARES_FAULT_PIN) \
	    BIT=$(SPARES_FAULT_BIT) $(SPARES_OPENROAD) tests/cases/$$case.tcl > $(SPARES_FAULT)/$${case}_write.log 2>&1 \
	    || { tail -n 5 $(SPARES_FAULT)/$${case}_write.log; echo "checks: the $$case copy could not be written"; exit 1; }; \
	  grep "^$$case:" $(SPARES_FAULT)/$${case}_write.log; \
	  echo "checks: spare-check on the $$case copy"; \
	  if $(MAKE) --no-print-directory spare-check SPARES_ODB=$(SPARES_FAULT)/$$case.odb SPARES_LOG=spares_fault/$$case \
	      > /dev/null 2>&1; then \
	    echo "checks: make spare-check passed the $$case copy, but it must fail"; exit 1; \
	  fi; \
	  grep -E "FAIL" $(SPARES_FAULT)/$$case.log; \
	done
	@grep -qE "FAIL islands: .* with $(SPARES_FAULT_ISLAND) missing" $(SPARES_FAULT)/spares_island_removed.log \
	  || { echo "checks: the spare check failed, but not on the missing island $(SPARES_FAULT_ISLAND)"; exit 1; }
	@grep -qF "FAIL inputs: $(SPARES_FAULT_PIN) is open" $(SPARES_FAULT)/spares_input_open.log \
	  || { echo "checks: the spare check failed, but not on the open input $(SPARES_FAULT_PIN)"; exit 1; }
	@grep -qE "FAIL revision/bit$(SPARES_FAULT_BIT): no revision cell .*; D reaches no revision cell" \
	    $(SPARES_FAULT)/revision_cell_removed.log \
	  || { echo "checks: the spare check failed, but not on the missing revision cell of bit $(SPARES_FAULT_BIT)"; exit 1; }
	@echo "checks: the spare check rejects the missing island, the open spare input and the missing revision cell"
