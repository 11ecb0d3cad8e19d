# Sign-off of the routed chip and the hand-off views

SIGNOFF_OUT ?= $(BUILD)/signoff/full
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/nefyn_lsr.gds
HANDOFF_STAGES ?= finish gds

# Flow work of the release steps
# A later release sets RELEASE_WORK to a folder of its own, where the flow runs of its
# hand-off, pad list, bus plan and picture keep their logs. Left empty, each step logs
# where release 1.0's did.
RELEASE_WORK ?=
RELEASE_FLOW_WORK = $(or $(RELEASE_WORK),$(FLOW_WORK))
RELEASE_LOGS = $(RELEASE_FLOW_WORK)/logs/ihp-sg13g2/nefyn_lsr/base
RELEASE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(RELEASE_FLOW_WORK)) NUM_CORES=$(NUM_CORES) $(FLOW_OVERRIDES)
# The constraint files come from the flow scripts' folder, or a later ECO's patched copy.
HANDOFF_FLOW_DIR ?= flow
HANDOFF_RUN = FLOW_DIR=$(abspath $(HANDOFF_FLOW_DIR)) OUT=$(abspath $(HANDOFF)) ODB=$(abspath $(HANDOFF_ODB)) \
	$(RELEASE_ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl)

# The project's own checks on the routed design, each with its bad-input case
OWN_CHECKS = scan-shift scan-shift-fault-check xcheck xcheck-fault-check latency latency-fault-check \
	latency-netlist clock-tree clock-tree-fault-check utilization utilization-fault-check \
	current-density current-density-fault-check check-floorplan-routed check-floorplan-bad \
	layers layers-fault-check mutant-proofs mutant-proofs-fault-check sum-bound-fault-check \
	antenna-strict antenna-strict-fault-check

.PHONY: signoff signoff-1.2 signoff-1.1 signoff-run own-checks handoff check-floorplan-routed

# Rebuild release 1.0 to the finished GDS, apply ECO 1, ECO 2 and ECO 3, sign off
# release 1.3 with every own check on its database, and write its hand-off views, pad
# list, bus plan and layout picture
# Release 1.3's sign-off runs beside the own checks that read only its layout. The hand
# mutations follow, beside the checks that read its parasitics and drop analysis: run
# beside the sign-off, their bench builds and the command's took the 47 GB machine out
# of memory twice. Every step runs even when an earlier one fails, and the target fails
# at the end. Each make is -j1, because a jobserver let the flow's report and GDS steps
# of one call run together.
SIGNOFF_LOGS = $(BUILD)/signoff_steps
signoff: finish gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "signoff: ECO 1, ECO 2 and ECO 3 stages and release 1.3's GDS, log $(SIGNOFF_LOGS)/eco3.log"; \
	$(MAKE) --no-print-directory -j1 eco3-gds > $(SIGNOFF_LOGS)/eco3.log 2>&1 || status=1; \
	grep "^eco[123]: \|^cones: [0-9]" $(SIGNOFF_LOGS)/eco3.log | grep -v "^eco[123]: placed\|^eco[123]: removed"; \
	echo "signoff: release 1.3's own checks on its layout beside its sign-off"; \
	$(MAKE) --no-print-directory -j1 eco3-own-checks-layout > $(SIGNOFF_LOGS)/eco3_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory -j1 eco3-signoff-run || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/eco3_checks.log; \
	echo "signoff: the hand mutations beside the checks on release 1.3's parasitics"; \
	{ s=0; $(MAKE) --no-print-directory -j1 eco1-probes NUM_CORES=4 || s=1; \
	  $(MAKE) --no-print-directory -j1 eco1-probes-fault-check NUM_CORES=4 || s=1; exit $$s; } \
	  > $(SIGNOFF_LOGS)/probes.log 2>&1 & probes=$$!; \
	$(MAKE) --no-print-directory -j1 eco3-own-checks-parasitics || status=1; \
	$(MAKE) --no-print-directory -j1 eco3-release || status=1; \
	wait $$probes || status=1; \
	grep "^probes:\|caught\|NOT CAUGHT" $(SIGNOFF_LOGS)/probes.log; \
	exit $$status

# Release 1.2 as its release run made it, with ECO 2 signed off in place of ECO 3
signoff-1.2: finish gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "signoff: ECO 1 and ECO 2 stages and release 1.2's GDS, log $(SIGNOFF_LOGS)/eco2.log"; \
	$(MAKE) --no-print-directory -j1 eco2-gds > $(SIGNOFF_LOGS)/eco2.log 2>&1 || status=1; \
	grep "^eco[12]: \|^cones: [0-9]" $(SIGNOFF_LOGS)/eco2.log | grep -v "^eco[12]: placed\|^eco[12]: removed"; \
	echo "signoff: release 1.2's own checks on its layout beside its sign-off"; \
	$(MAKE) --no-print-directory -j1 eco2-own-checks-layout > $(SIGNOFF_LOGS)/eco2_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory -j1 eco2-signoff-run || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/eco2_checks.log; \
	echo "signoff: the hand mutations beside the checks on release 1.2's parasitics"; \
	{ s=0; $(MAKE) --no-print-directory -j1 eco1-probes NUM_CORES=4 || s=1; \
	  $(MAKE) --no-print-directory -j1 eco1-probes-fault-check NUM_CORES=4 || s=1; exit $$s; } \
	  > $(SIGNOFF_LOGS)/probes.log 2>&1 & probes=$$!; \
	$(MAKE) --no-print-directory -j1 eco2-own-checks-parasitics || status=1; \
	$(MAKE) --no-print-directory -j1 eco2-release || status=1; \
	wait $$probes || status=1; \
	grep "^probes:\|caught\|NOT CAUGHT" $(SIGNOFF_LOGS)/probes.log; \
	exit $$status

# Releases 1.0 and 1.1 as their release run made them: release 1.0 to the finished GDS
# and signed off with every own check and its hand-off views, ECO 1 applied and signed
# off, every own check on the ECO database, and release 1.1's hand-off views, pad list,
# bus plan and layout picture
# A sign-off run holds about 17 GB and its DRC decks about 10 GB more, so two never run
# together on the 47 GB machine. Beside each goes only work that needs a few GB: the ECO
# stage beside release 1.0's sign-off, release 1.0's own checks beside ECO 1's, and the
# extra DRC rules on release 1.0's GDS beside ECO 1's own checks. The two sets of own
# checks share folders under build/, so they run one after the other. Every step runs
# even when an earlier one fails, and the target fails at the end. Each make is -j1,
# because a jobserver let the flow's report and GDS steps of one call run together.
signoff-1.1: finish gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "signoff: ECO 1 stage and GDS beside release 1.0's sign-off, log $(SIGNOFF_LOGS)/eco1.log"; \
	$(MAKE) --no-print-directory -j1 eco1-gds > $(SIGNOFF_LOGS)/eco1.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory -j1 signoff-run || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/eco1.log | grep -v "^\[\|^Elapsed\|^Log  \|^[0-9]_" | tail -n 40; \
	echo "signoff: release 1.0's own checks and hand-off views beside ECO 1's sign-off, log $(SIGNOFF_LOGS)/release1.log"; \
	( s=0; $(MAKE) --no-print-directory -j1 own-checks || s=1; \
	  $(MAKE) --no-print-directory -j1 handoff || s=1; exit $$s ) > $(SIGNOFF_LOGS)/release1.log 2>&1 & release1=$$!; \
	$(MAKE) --no-print-directory -j1 eco1-signoff || status=1; \
	wait $$release1 || status=1; \
	grep "^own-checks\|^[A-Z_ ]* \(PASS\|FAIL\)\|^handoff" $(SIGNOFF_LOGS)/release1.log; \
	echo "signoff: the extra DRC rules on release 1.0's GDS beside ECO 1's own checks, log $(SIGNOFF_LOGS)/drc_release1.log"; \
	$(MAKE) --no-print-directory -j1 eco1-drc-release1 > $(SIGNOFF_LOGS)/drc_release1.log 2>&1 & drc=$$!; \
	$(MAKE) --no-print-directory -j1 eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory -j1 eco1-release || status=1; \
	wait $$drc || status=1; \
	cat $(SIGNOFF_LOGS)/drc_release1.log; \
	exit $$status

# Every check of the sign-off command, with its figures recorded in runs/signoff.csv
signoff-run:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) --record -j $(NUM_CORES)

# Run the own checks in turn and list the ones that fail
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/own_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 2 $(BUILD)/own_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Floorplan and scan rules on the routed design
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
check-floorplan-routed:
	ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Layout abstract, netlists, parasitics, timing models by corner and resolved constraints
# The parasitics are copied from the sign-off run, which must have read this database.
# A later release empties HANDOFF_STAGES. Its database is not made by release 1.0's
# stages, and a stage that is kept touches all its files, logs included.
handoff: $(HANDOFF_STAGES)
	@signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $(SIGNOFF_OUT)/report.json $(HANDOFF_ODB)); \
	if [ "$$signed" != "$$(sha256sum $(HANDOFF_ODB) | cut -d ' ' -f 1)" ]; then \
	  echo "handoff: $(SIGNOFF_OUT) was not run on $(HANDOFF_ODB), run make signoff-run first"; exit 1; \
	fi
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/nefyn_lsr.gds
	VIEW=abstract $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_abstract > /dev/null
	cp $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/nefyn_lsr_slow.spef
	cp $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(HANDOFF)/nefyn_lsr_typ.spef
	cp $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/nefyn_lsr_fast.spef
	@for view in slow typ fast sdc_func sdc_shift; do \
	  VIEW=$$view $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$$view > /dev/null || exit 1; \
	done
	@ls -l $(HANDOFF)

# Picture of the routed layout for the run records and the README
# It is a generated file, made by scripts/layout_picture.tcl.
.PHONY: layout-picture
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
layout-picture:
	ODB=$(abspath $(LAYOUT_ODB)) IMAGE=$(abspath runs/layout.png) \
	  $(RELEASE_ORFS) run RUN_SCRIPT=$(abspath scripts/layout_picture.tcl) RUN_LOG_NAME_STEM=layout_picture > /dev/null
	@grep "^layout_picture:" $(RELEASE_LOGS)/layout_picture.log
