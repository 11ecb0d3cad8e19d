# Own checks on the placed and routed design

CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 2
ODB ?= $(FLOW_RESULTS)/6_final.odb
SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
IR_DIR ?= $(BUILD)/signoff/full/ir
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

CHECK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(CHECKS)/orfs) NUM_CORES=$(CHECK_THREADS) run
CHECK_LOGS = $(CHECKS)/orfs/logs/ihp-sg13g2/nefyn_lsr/base

.PHONY: clock-tree clock-tree-fault clock-tree-fault-check utilization utilization-final \
	utilization-fault utilization-fault-check current-density current-density-fault current-density-fault-check

# Insertion from the CLK pad and skew at every clk sink, one session per corner
# The limits are the specification's 3.5 ns and 0.6 ns, and an SRAM clock pin may lead
# its bank's registers by 0.4 ns as the clock tree plan allows.
CLOCK_TREE_LIMITS = MAX_INSERTION_NS=3.5 MAX_SKEW_NS=0.6 MAX_MACRO_LEAD_NS=0.4
CLOCK_TREE_LOG ?= clock_tree
clock-tree:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  name=$${corner%%:*}; \
	  rm -f $(CHECK_LOGS)/$(CLOCK_TREE_LOG)_$$name.log; \
	  $(CHECK_ORFS) RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=$(CLOCK_TREE_LOG)_$$name \
	    CORNER=$$name ODB=$(abspath $(ODB)) SPEF=$(abspath $(SPEF_DIR))/$${corner#*:}.spef $(CLOCK_TREE_LIMITS) > /dev/null 2>&1; \
	  grep -E "^(clock_tree|CLOCK_TREE)" $(CHECK_LOGS)/$(CLOCK_TREE_LOG)_$$name.log; \
	  tail -n 1 $(CHECK_LOGS)/$(CLOCK_TREE_LOG)_$$name.log | grep -q "^CLOCK_TREE PASS" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK_TREE FAIL at$$failed"; exit 1; fi; \
	echo "CLOCK_TREE PASS at slow, typ and fast"

# The same check on a copy with a chain of delay cells before one register's clock pin
CLOCK_TREE_FAULT = $(CHECKS)/clock_tree_fault
clock-tree-fault:
	@mkdir -p $(CLOCK_TREE_FAULT)/parasitics
	@$(CHECK_ORFS) RUN_SCRIPT=$(abspath tests/cases/clock_tree_late_sink.tcl) RUN_LOG_NAME_STEM=clock_tree_late_sink \
	  ODB=$(abspath $(ODB)) OUT=$(abspath $(CLOCK_TREE_FAULT))/late_sink.odb SPEF_OUT=$(abspath $(CLOCK_TREE_FAULT))/parasitics > /dev/null
	@grep "^clock_tree_late_sink:" $(CHECK_LOGS)/clock_tree_late_sink.log
	$(MAKE) --no-print-directory clock-tree ODB=$(CLOCK_TREE_FAULT)/late_sink.odb SPEF_DIR=$(CLOCK_TREE_FAULT)/parasitics \
	  CLOCK_TREE_LOG=clock_tree_fault

clock-tree-fault-check:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory clock-tree-fault > $(CHECKS)/clock_tree_fault.log 2>&1; then \
	  echo "checks: make clock-tree-fault passed, but it must fail"; exit 1; \
	fi
	@grep -E "^clock_tree_late_sink|FAIL skew|^CLOCK_TREE" $(CHECKS)/clock_tree_fault.log
	@sink=$$(sed -n 's/^clock_tree_late_sink: .* before //p' $(CHECKS)/clock_tree_fault.log); \
	for corner in slow typ fast; do \
	  grep -q "^clock_tree: FAIL skew" $(CHECK_LOGS)/clock_tree_fault_$$corner.log && \
	    grep -qF "to $$sink (register)" $(CHECK_LOGS)/clock_tree_fault_$$corner.log \
	    || { echo "checks: the clock tree check did not fail on skew to $$sink at the $$corner corner"; exit 1; }; \
	done
	@echo "checks: the clock tree check rejects the late sink at every corner"

# Utilization counting macros, and square die and core
# The placed design is held to the starting utilization of 52% within 2 points. The
# band leaves room for the cells that placement repair and scan add or drop, and a
# design outside it no longer matches its outline, which is then derived again.
UTILIZATION_LIMITS = TARGET_PCT=52 TOLERANCE_PCT=2
utilization:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECK_LOGS)/utilization_placed.log
	@$(CHECK_ORFS) RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization_placed \
	  ODB=$(abspath $(PLACED_ODB)) STAGE=placed $(UTILIZATION_LIMITS) > /dev/null 2>&1; \
	grep -E "^(utilization|UTILIZATION)" $(CHECK_LOGS)/utilization_placed.log; \
	tail -n 1 $(CHECK_LOGS)/utilization_placed.log | grep -q "^UTILIZATION PASS"

# Both figures on the routed design, with fill and antenna diodes, and its outline
utilization-final:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECK_LOGS)/utilization_final.log
	@$(CHECK_ORFS) RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization_final \
	  ODB=$(abspath $(ODB)) STAGE=final > /dev/null 2>&1; \
	grep -E "^(utilization|UTILIZATION)" $(CHECK_LOGS)/utilization_final.log; \
	tail -n 1 $(CHECK_LOGS)/utilization_final.log | grep -q "^UTILIZATION PASS"

# The placed check on a copy with the core 300 um shorter
UTILIZATION_FAULT_ODB = $(CHECKS)/utilization_fault/core_box.odb
utilization-fault:
	@mkdir -p $(dir $(UTILIZATION_FAULT_ODB))
	@$(CHECK_ORFS) RUN_SCRIPT=$(abspath tests/cases/utilization_core_box.tcl) RUN_LOG_NAME_STEM=utilization_core_box \
	  ODB=$(abspath $(PLACED_ODB)) OUT=$(abspath $(UTILIZATION_FAULT_ODB)) > /dev/null 2>&1
	@grep "^utilization_core_box:" $(CHECK_LOGS)/utilization_core_box.log
	$(MAKE) --no-print-directory utilization PLACED_ODB=$(abspath $(UTILIZATION_FAULT_ODB))

utilization-fault-check:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory utilization-fault > $(CHECKS)/utilization_fault.log 2>&1; then \
	  echo "checks: make utilization-fault passed, but it must fail"; exit 1; \
	fi
	@grep -E "FAIL|^UTILIZATION" $(CHECKS)/utilization_fault.log
	@grep -q "FAIL core_square" $(CHECKS)/utilization_fault.log || { echo "checks: the utilization check failed, but not on the core"; exit 1; }
	@echo "checks: the utilization check rejects the changed core box"

# Current density of every supply segment against the technology LEF's DC limits
# The segment currents are those of the ir check of signoff, for each net in IR_NETS.
IR_NETS = VDD VSS
CURRENT_DENSITY = ODB=$(abspath $(ODB)) TECH_LEF=$(TECH_LEF) NETS="$(IR_NETS)" \
	openroad -python -no_splash -exit -threads 1 scripts/current_density.py
current-density:
	@mkdir -p $(CHECKS)
	@IR_DIR=$(abspath $(IR_DIR)) $(CURRENT_DENSITY) > $(CHECKS)/current_density.log 2>&1; \
	grep -E "^(current_density|CURRENT_DENSITY)|Error|Traceback" $(CHECKS)/current_density.log; \
	tail -n 1 $(CHECKS)/current_density.log | grep -q "^CURRENT_DENSITY PASS"

# The same check on copies of the segment files with one strap overloaded and with one
# current unreadable, each of which must fail
CURRENT_DENSITY_FAULT = $(CHECKS)/current_density_fault
current-density-fault:
	@rm -rf $(CURRENT_DENSITY_FAULT)
	@mkdir -p $(CURRENT_DENSITY_FAULT)
	@python3 tests/cases/current_density_overload.py $(IR_DIR) $(CURRENT_DENSITY_FAULT) $(IR_NETS)
	@passed=""; \
	for variant in overload garbled; do \
	  echo "checks: current density on the $$variant copy"; \
	  IR_DIR=$(abspath $(CURRENT_DENSITY_FAULT))/$$variant $(CURRENT_DENSITY) > $(CURRENT_DENSITY_FAULT)/$$variant.log 2>&1; \
	  grep -E "FAIL|^CURRENT_DENSITY" $(CURRENT_DENSITY_FAULT)/$$variant.log; \
	  tail -n 1 $(CURRENT_DENSITY_FAULT)/$$variant.log | grep -q "^CURRENT_DENSITY FAIL" || passed="$$passed $$variant"; \
	done; \
	if [ -n "$$passed" ]; then echo "checks: current density did not fail on$$passed"; exit 0; fi; \
	exit 1

current-density-fault-check:
	@mkdir -p $(CHECKS)
	@if $(MAKE) --no-print-directory current-density-fault > $(CHECKS)/current_density_fault.log 2>&1; then \
	  echo "checks: make current-density-fault passed, but it must fail"; exit 1; \
	fi
	@grep -E "^(current_density_overload|checks)|FAIL VDD Metal5|unparsed|^CURRENT_DENSITY" $(CHECKS)/current_density_fault.log
	@grep -q "FAIL VDD Metal5" $(CURRENT_DENSITY_FAULT)/overload.log \
	  || { echo "checks: the current density check failed, but not on the overloaded strap"; exit 1; }
	@grep -q "unparsed" $(CURRENT_DENSITY_FAULT)/garbled.log \
	  || { echo "checks: the current density check failed, but not on the unreadable current"; exit 1; }
	@echo "checks: the current density check rejects the overloaded strap and the unreadable current"
