# nefyn-lsr top-level make file

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/nefyn_lsr.toml
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

include $(wildcard mk/*.mk)

.PHONY: help bench function early ci

help:
	@echo "make bench     lock, design and bench checks of signoff on the RTL"
	@echo "make function  the same with mutants and coverage"
	@echo "make mutant-proofs   equivalence proofs of the surviving drain buffer mutants 30 and 104"
	@echo "make mutant-proofs-fault-check | sum-bound-fault-check   the proof and the sum bound on bad inputs"
	@echo "make model     Murphi models of the bank pipeline (outside CI)"
	@echo "make synth | floorplan | place   flow stages under build/flow"
	@echo "make early     signoff --early on the placed database"
	@echo "make check-floorplan   floorplan and scan rules on the placed design"
	@echo "make latency   capture-to-write latency simulation (latency-fault must fail)"
	@echo "make xcheck    four-state simulation, no unknown control value after rst_n"
	@echo "make model-fault MODEL=name FAULT=n   a broken model variant, which must fail"
	@echo "make cts | route | eco | finish | gds   flow stages to the finished GDS, with the repair on the extracted layout"
	@echo "make adopt-stamps   stamp an existing build made from these sources, so that its stages are kept"
	@echo "make signoff   release 1.3 from a clean checkout: release 1.0 rebuilt, ECO 1, ECO 2 and ECO 3 applied, signoff in full, own checks, hand-off views"
	@echo "make signoff-1.2   release 1.2 as its release run made it: ECO 2 signed off with its own checks and views"
	@echo "make signoff-1.1   releases 1.0 and 1.1 as their release run made them, each signed off with its own checks"
	@echo "make scan-shift | latency-netlist | clock-tree | utilization | current-density   own checks"
	@echo "make handoff   GDS, LEF, Liberty by corner, netlists, SPEF and SDC under build/handoff"
	@echo "make pads | bus-plan   pad list, bond diagram and bus plan tables from the routed database"
	@echo "make layers | layers-placed   signal and clock layers, standing in for the top_layer item"
	@echo "make antenna-strict   antenna ratios of the finished GDS without the diode credit (antenna-strict-fault-check)"
	@echo "make eco1-sources | eco1-bench | eco1-function   ECO 1's patched sources and their function checks"
	@echo "make eco1-mutants | eco1-coverage                ECO 1's mutants and coverage alone"
	@echo "make eco1-synth | eco1-cones | eco1 | eco1-gds   ECO 1 on the routed release 1.0 database"
	@echo "make eco1-signoff | eco1-own-checks | eco1-release   ECO 1's sign-off, own checks and release 1.1 views"
	@echo "make eco1-drc-release1   the kit's extra DRC rules on release 1.0's GDS"
	@echo "make eco1-phase-proof | eco1-phase-proof-fault-check   pix_clk phase at frame done, proved, and its bad inputs"
	@echo "make eco2-sources | eco2-bench | eco2-mutants | eco2-coverage | eco2-function   ECO 2's patched sources and their function checks"
	@echo "make eco2-synth | eco2-cones | eco2 | eco2-gds   ECO 2 on release 1.1's routed database"
	@echo "make eco2-signoff | eco2-own-checks | eco2-release   ECO 2's sign-off, own checks and release 1.2 views"
	@echo "make eco3-sources | eco3-constraints | eco3-bench | eco3-mutants | eco3-coverage | eco3-function   ECO 3's patched sources and constraints and their function checks"
	@echo "make eco3-synth | eco3-cones | eco3 | eco3-gds   ECO 3 on release 1.2's routed database"
	@echo "make eco3-signoff | eco3-own-checks | eco3-release   ECO 3's sign-off, own checks and release 1.3 views"
	@echo "make eco3-constraints-timing   release 1.2's layout timed with ECO 3's constraints"
	@echo "make spare-check | spare-check-fault-check   spare islands and revision cells on the ECO 2 database"
	@echo "make eco1-probes | eco1-probes-fault-check   the 16 hand mutations of release 1.1's logic against the current bench"
	@echo "make eco1-reset-proof | eco1-reset-proof-fault-check   pix_clk low while rst_n is low, proved, and its bad inputs"
	@echo "make ci        everything that CI runs"

# Run the function checks that need only the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(NUM_CORES)

# The same with mutants and coverage, as CI runs them since RTL freeze
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function -j $(NUM_CORES)

# Check constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# CI parts, each a make of its own with its log in build/ci
# A new check goes into one of the two lists. The source checks run beside the flow,
# and the placed checks start once place has passed.
# Release 1.0's bench runs on its frozen sources, and mutants and coverage on the
# patched copies of ECO 2, the newest release, and of ECO 3. Each ECO's bench, mutants
# and coverage are three parts, so that their bench builds run side by side. ECO 1's
# patches must still apply, since the later copies start from them.
CI_SOURCE_CHECKS = bench eco1-sources eco1-sources-fault-check eco2-sources eco2-sources-fault-check \
	eco2-bench eco2-mutants eco2-coverage eco3-sources eco3-constraints eco3-constraints-fault-check \
	eco3-bench eco3-mutants eco3-coverage eco1-phase-proof eco1-phase-proof-fault-check \
	eco1-reset-proof eco1-reset-proof-fault-check \
	latency latency-fault-check xcheck xcheck-fault-check \
	mutant-proofs mutant-proofs-fault-check sum-bound-fault-check
CI_PLACED_CHECKS = early check-floorplan check-floorplan-bad utilization utilization-fault-check layers-placed \
	pads-fault-check
CI_PARTS = $(CI_SOURCE_CHECKS) place $(CI_PLACED_CHECKS)
CI_LOGS = $(BUILD)/ci
CI_TAIL = 40

# Threads of a part, NUM_CORES unless set here, and its own variables in CI_ARGS_part
# (ODB=$(PLACED_ODB), say, for a check that reads the routed design by default)
# The mutants of each ECO take 4 of the CI machine's 15 cores, each bench and coverage
# 2 and the flow 8.
CI_CORES_eco2-mutants = 4
CI_CORES_eco2-bench = 2
CI_CORES_eco2-coverage = 2
CI_CORES_eco3-mutants = 4
CI_CORES_eco3-bench = 2
CI_CORES_eco3-coverage = 2
CI_CORES_bench = 2
CI_ARGS_pads-fault-check = ODB=$(PLACED_ODB) PADS_TABLE=$(CI_LOGS)/pads.rst PADS_IMAGE=$(CI_LOGS)/bond_diagram.png

.PHONY: ci-parts $(CI_PARTS:%=ci-%)

# Run every part that its prerequisites allow, then list the results
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_PARTS)) parts on $$(nproc) cores, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) ci-parts; \
	status=$$?; \
	passed=0; failed=0; \
	printf "ci: %-26s %-8s %s\n" part result seconds; \
	for part in $(CI_PARTS); do \
	  code=""; seconds="-"; \
	  if [ -f $(CI_LOGS)/$$part.status ]; then read -r code seconds < $(CI_LOGS)/$$part.status; fi; \
	  case "$$code" in \
	    0) result=passed; passed=$$((passed + 1)) ;; \
	    "") result="not run"; failed=$$((failed + 1)) ;; \
	    *) result=failed; failed=$$((failed + 1)) ;; \
	  esac; \
	  printf "ci: %-26s %-8s %s\n" $$part "$$result" $$seconds; \
	done; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

ci-parts: $(CI_PARTS:%=ci-%)

# Order the parts
# A fault check that writes the same build folder or log as its check runs after it.
$(CI_PLACED_CHECKS:%=ci-%): ci-place
ci-eco1-phase-proof ci-eco1-phase-proof-fault-check ci-eco1-sources-fault-check: ci-eco1-sources
ci-eco1-reset-proof ci-eco1-reset-proof-fault-check: ci-eco1-sources
ci-eco2-bench ci-eco2-mutants ci-eco2-coverage ci-eco2-sources-fault-check: ci-eco2-sources
ci-eco3-bench ci-eco3-mutants ci-eco3-coverage: ci-eco3-sources ci-eco3-constraints
ci-eco3-constraints-fault-check: ci-eco3-constraints
ci-latency-fault-check: ci-latency
ci-utilization-fault-check: ci-utilization

# Run one part with its output in its log, and print the tail of the log if it fails
# Every part but place takes place as made (-o place), so that the flow stages and
# the placement report run once. With -j1 each part runs its own steps in turn, and
# make's notice of that is taken off the log.
$(CI_PARTS:%=ci-%): ci-%:
	@mkdir -p $(CI_LOGS)
	@echo "ci: $* started"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 -S $(if $(filter place,$*),,-o place) $* \
	  NUM_CORES=$(or $(CI_CORES_$*),$(NUM_CORES)) $(CI_ARGS_$*) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	sed -i '1{/-j1 forced in submake/d}' $(CI_LOGS)/$*.log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_LOGS)/$*.status; \
	if [ $$status -ne 0 ]; then \
	  echo "ci: $* FAILED after $$seconds s, the last lines of $(CI_LOGS)/$*.log:"; \
	  tail -n $(CI_TAIL) $(CI_LOGS)/$*.log | sed 's/^/ci: $*: /'; \
	  exit 1; \
	fi; \
	echo "ci: $* passed in $$seconds s: $$(tail -n 1 $(CI_LOGS)/$*.log | cut -c 1-100)"

# The latency check must fail when one cycle is added to every write
.PHONY: latency-fault-check
latency-fault-check:
	@if $(MAKE) --no-print-directory latency-fault > $(BUILD)/latency_fault.log 2>&1; then \
	  echo "ci: make latency-fault passed, but it must fail"; exit 1; \
	fi
	@grep "LATENCY FAIL" $(BUILD)/latency_fault.log
	@echo "ci: the latency check rejects a write one cycle late"
