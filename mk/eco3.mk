# ECO 3 on the release 1.2 database

ECO3 = $(BUILD)/eco3
ECO3_SRC = $(ECO3)/src
ECO3_CONFIG = signoff/nefyn_lsr_eco3.toml
ECO3_PATCHES = $(ECO2_PATCHES) $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/bench.patch eco/eco3/tests.patch)

.PHONY: eco3-sources eco3-bench eco3-mutants eco3-coverage eco3-function

# Copy the frozen sources and apply the patches of ECO 1, ECO 2 and ECO 3
eco3-sources:
	$(call patch_sources,eco3,$(ECO3_SRC),$(ECO3_PATCHES))

# Flow scripts and constraints of ECO 3: a copy of the frozen ones with the ECO's patch
# of the constraints. The copy is whole, because the flow finds the constraints and its
# other scripts in one folder.
ECO3_SCRIPTS = $(ECO3)/scripts
ECO3_SDC_PATCH = eco/eco3/sdc.patch

.PHONY: eco3-constraints
eco3-constraints:
	@mkdir -p $(ECO3)
	@work=$$(mktemp -d $(ECO3_SCRIPTS).new.XXXXXX); \
	cp -r flow/. $$work/; \
	out=$$(patch -d $$work -p2 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO3_SDC_PATCH)) \
	  || { echo "$$out"; rm -rf $$work; exit 1; }; \
	if echo "$$out" | grep -q "offset\|fuzz"; then echo "$$out"; echo "eco3: $(ECO3_SDC_PATCH) does not apply exactly"; \
	  rm -rf $$work; exit 1; fi; \
	if diff -rq $$work $(ECO3_SCRIPTS) > /dev/null 2>&1; then rm -rf $$work; \
	  else rm -rf $(ECO3_SCRIPTS) && mv $$work $(ECO3_SCRIPTS); fi
	@echo "eco3: patched constraints in $(ECO3_SCRIPTS)/sdc"

# Lock, design and bench checks on the patched sources
eco3-bench: eco3-sources eco3-constraints
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco3_bench -j $(NUM_CORES)

# Mutants and coverage alone, so that CI can run them beside the bench
eco3-mutants: eco3-sources eco3-constraints
	signoff run $(ECO3_CONFIG) --only mutants --out $(BUILD)/signoff/eco3_mutants -j $(NUM_CORES)

eco3-coverage: eco3-sources eco3-constraints
	signoff run $(ECO3_CONFIG) --only coverage --out $(BUILD)/signoff/eco3_coverage -j $(NUM_CORES)

# All function checks in one run
eco3-function: eco3-sources eco3-constraints
	signoff run $(ECO3_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco3_function -j $(NUM_CORES)

# Synthesis of the patched copy with the frozen settings
ECO3_FLOW = $(ECO3)/flow
ECO3_SYNTH = $(ECO3_FLOW)/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v

.PHONY: eco3-synth
eco3-synth: eco3-sources
	@$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO3_FLOW) FLOW_RTL=$(ECO3_SRC)/rtl

# Registers whose logic or reset the patch changes, the cells of their new cones, and the
# revision cells whose input moves to the other tie net
# The start is a netlist written from release 1.2's database, the only netlist that
# names the database's cells, and the revision cells end every cone.
ECO3_CONES = $(ECO3)/cones
ECO3_RESULTS = $(ECO3_FLOW)/results/ihp-sg13g2/nefyn_lsr/eco
ECO3_LOGS = $(ECO3_FLOW)/logs/ihp-sg13g2/nefyn_lsr/eco
ECO3_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(ECO3_FLOW)) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) FLOW_DIR=$(abspath $(ECO3_SCRIPTS))
ECO3_RUN = $(ECO3_ORFS) run RUN_SCRIPT=$(abspath eco/eco3/eco.tcl) ECO_DIR=$(abspath eco/eco3)
ECO3_START = $(ECO2_RESULTS)/6_final.odb

.PHONY: eco3-cones eco3 eco3-gds
eco3-cones: eco2 eco3-synth eco3-constraints
	@mkdir -p $(ECO3_CONES)
	@$(ECO3_RUN) RUN_LOG_NAME_STEM=eco3_netlist ECO_STEP=netlist ECO_START=$(abspath $(ECO3_START)) \
	  ECO_NETLIST=$(abspath $(ECO3_CONES)/start.v) > /dev/null || { tail -n 20 $(ECO3_LOGS)/eco3_netlist.log; exit 1; }
	yosys -q -l $(ECO3_CONES)/start.log -p "$(call ECO1_FLATTEN,$(ECO3_CONES)/start.v,$(ECO3_CONES)/start.json)"
	yosys -q -l $(ECO3_CONES)/patched.log -p "$(call ECO1_FLATTEN,$(ECO3_SYNTH),$(ECO3_CONES)/patched.json)"
	python3 eco/eco3/cones.py $(firstword $(ECO1_LIBERTY)) $(ECO3_CONES)/start.json $(ECO3_CONES)/patched.json \
	  $(ECO3_CONES)/cones.tcl --boundary 'u_core/u_regs/u_revision_u_bit*_u_cell' \
	  --reuse-under u_core/u_readout/ --reuse-under u_core/u_sharpness/ --reuse-under u_core/u_regs/ \
	  --new 'u_core/u_sharpness/readouts_odd*' --new 'u_core/u_sharpness/pair_plus_sharper*' \
	  --new 'u_core/u_sharpness/pair_minus_sharper*'

# The ECO stage on release 1.2's database
# The steps are those of ECO 2's stage without the islands, with ECO 1's hookup of new
# registers to the clock, reset and scan nets of their peers. The flow reads the ECO's
# constraints from its copy of the flow scripts.
ECO3_ODB = $(ECO3_RESULTS)/eco3_final.odb
eco3_LABEL = eco3: stage
eco3_STAMP = $(ECO3_RESULTS)/eco3.stamp
eco3_FILES = $(ECO3_RESULTS)/eco_start.* $(ECO3_RESULTS)/eco3_* $(ECO3_RESULTS)/6_* $(ECO3_RESULTS)/*.spef \
	$(ECO3_LOGS)/*
eco3_RESULTS = $(addprefix $(ECO3_RESULTS)/6_final.,odb v sdc def gds) $(ECO3_ODB)
eco3_INPUTS = eco/eco3/eco.tcl $(ECO3_CONES)/cones.tcl $(ECO3_START) $(ECO3_SCRIPTS)/sdc/func.sdc $(ECO3_SCRIPTS)/sdc/flow.sdc
eco3_SETTINGS = $(FLOW_SETTINGS) finish
eco3_CHECK = --tool "openroad -version" --tool "klayout -v"
eco3_UPSTREAM =
ECO3_STEP = log=eco3_$$step$${round:+_$$round}; \
	$(ECO3_RUN) RUN_LOG_NAME_STEM=$$log ECO_STEP=$$step ECO_CONES=$(abspath $(ECO3_CONES)/cones.tcl) \
	  ECO_ROUND=$${round:-0} > /dev/null || { tail -n 30 $(ECO3_LOGS)/$$log.log; exit 1; }; \
	grep "^eco3:" $(ECO3_LOGS)/$$log.log | grep -v "slack .* ns  " || true
ECO3_STEPS = mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS); \
	cp $(ECO3_START) $(ECO3_RESULTS)/eco_start.odb; \
	cp $(ECO3_SCRIPTS)/sdc/flow.sdc $(ECO3_RESULTS)/eco_start.sdc; \
	echo "eco3: applying ECO 3 to a copy of $(ECO3_START)"; \
	for step in start apply; do $(ECO3_STEP); done; \
	: > $(ECO3_RESULTS)/eco3_released.txt; \
	for round in 1 2 3 4 5 6; do \
	  echo "eco3: routing round $$round"; \
	  step=route; $(ECO3_STEP); \
	  step=final; $(ECO3_STEP); \
	  [ -f $(ECO3_RESULTS)/6_1_fill.odb ] && break; \
	  [ -s $(ECO3_RESULTS)/eco3_release.txt ] || [ -s $(ECO3_RESULTS)/eco3_antenna.txt ] \
	    || { echo "eco3: violations between changed nets remain"; exit 1; }; \
	  echo >> $(ECO3_RESULTS)/eco3_release.txt; \
	  cat $(ECO3_RESULTS)/eco3_release.txt >> $(ECO3_RESULTS)/eco3_released.txt; \
	  cat $(ECO3_RESULTS)/eco3_release.txt >> $(ECO3_RESULTS)/eco3_changed_nets.txt; \
	done; \
	[ -f $(ECO3_RESULTS)/6_1_fill.odb ] || { echo "eco3: the changed nets did not route clean in 6 rounds"; exit 1; }; \
	echo "eco3: $$(grep -c . $(ECO3_RESULTS)/eco3_released.txt) held nets routed again beside the changed ones"; \
	round=; for step in before after; do $(ECO3_STEP); done; \
	echo "eco3: writing the final database, netlist and layout"; \
	{ $(ECO3_ORFS) -j1 do-6_report && $(ECO3_ORFS) -j1 do-gds; } > $(ECO3_LOGS)/eco3_finish.log 2>&1 \
	  || { tail -n 30 $(ECO3_LOGS)/eco3_finish.log; exit 1; }; \
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc; \
	ln -f $(ECO3_RESULTS)/6_final.odb $(ECO3_ODB)

eco3: eco2 eco3-cones
	$(call stage_run,eco3,$(ECO3_STEPS))

# Seal ring and fill on the ECO layout, with the kit's filler space of 0.42 um
eco3-gds: eco3
	@$(MAKE) --no-print-directory gds IN=$(ECO3_RESULTS)/6_final.gds OUT=$(ECO3_RESULTS)/nefyn_lsr.gds \
	  GDS_OPTIONS="--fill-space 0.42"

# Sign-off of ECO 3
ECO3_SIGNOFF = $(BUILD)/signoff/eco3

.PHONY: eco3-signoff eco3-signoff-run eco3-constraints-timing
eco3-signoff: eco3-gds
	@$(MAKE) --no-print-directory eco3-signoff-run

eco3-signoff-run:
	signoff run $(ECO3_CONFIG) --out $(ECO3_SIGNOFF) --record -j $(NUM_CORES)

# Release 1.2's layout timed with ECO 3's constraints
# The timing groups of ECO 2's configuration with the constraint folder of ECO 3, which
# shows what the corrected port delays and the adc_dco jitter cost before the ECO.
eco3-constraints-timing: eco3-constraints
	signoff run $(ECO2_CONFIG) -D constraints=$(ECO3_SCRIPTS)/sdc --only timing \
	  --out $(BUILD)/signoff/eco3_constraints_release12 -j $(NUM_CORES)

# Every own check on the ECO 3 database and the patched sources
# The checks that read the sign-off run's parasitics wait for it, and the others can run
# beside it.
ECO3_CHECK_VARS = CHECKS=$(ECO3)/checks ODB=$(ECO3_ODB) SCAN_ODB=$(ECO3_ODB) LATENCY_ODB=$(ECO3_ODB) \
	FLOORPLAN_ODB=$(ECO3_ODB) SPEF_DIR=$(ECO3_SIGNOFF)/parasitics IR_DIR=$(ECO3_SIGNOFF)/ir \
	ANTENNA_GDS=$(ECO3_RESULTS)/nefyn_lsr.gds XCHECK_SOURCES=$(ECO3_SRC) XCHECK_DESIGN=eco/eco3/design.json \
	XCHECK_BENCH=$(ECO3_SRC)/tests/xcheck XCHECK_BUILD=$(ECO3)/xcheck LATENCY_BENCH=$(ECO3_SRC)/tests/latency \
	LATENCY_NETLIST_NAME=eco3_final SPARES_ODB=$(ECO3_ODB) SPARES_REVISION=0x04
ECO3_LAYOUT_CHECKS = $(ECO2_LAYOUT_CHECKS)
ECO3_PARASITIC_CHECKS = $(ECO2_PARASITIC_CHECKS)

define eco3_checks
@failed=""; \
for check in $(1); do \
  echo "eco3-own-checks: $$check"; \
  $(MAKE) --no-print-directory $$check $(ECO3_CHECK_VARS) > $(ECO3)/own_$$check.log 2>&1 || failed="$$failed $$check"; \
  tail -n 2 $(ECO3)/own_$$check.log; \
done; \
if [ -n "$$failed" ]; then echo "eco3-own-checks: failed:$$failed"; exit 1; fi; \
echo "eco3-own-checks: all passed: $(1)"
endef

.PHONY: eco3-own-checks eco3-own-checks-layout eco3-own-checks-parasitics
eco3-own-checks-layout: eco3-sources
	$(call eco3_checks,$(ECO3_LAYOUT_CHECKS))

eco3-own-checks-parasitics:
	$(call eco3_checks,$(ECO3_PARASITIC_CHECKS))

eco3-own-checks: eco3-own-checks-layout eco3-own-checks-parasitics

# Hand-off views, pad list, bus plan and layout picture of release 1.3
# The hand-off constraints are written from ECO 3's patched copy of the flow scripts.
ECO3_RELEASE_VARS = ODB=$(abspath $(ECO3_RESULTS)/6_final.odb) SPEF_DIR=$(ECO3_SIGNOFF)/parasitics \
	SIGNOFF_OUT=$(ECO3_SIGNOFF) HANDOFF=$(ECO3)/handoff HANDOFF_ODB=$(ECO3_RESULTS)/6_final.odb \
	HANDOFF_GDS=$(ECO3_RESULTS)/nefyn_lsr.gds HANDOFF_STAGES= HANDOFF_FLOW_DIR=$(ECO3_SCRIPTS) \
	LAYOUT_ODB=$(ECO3_RESULTS)/6_final.odb RELEASE_WORK=$(ECO3)/release \
	PADS_RUN="the release 1.3 run, recorded in *ECO 3 and release 1.3*"

.PHONY: eco3-release
eco3-release: eco3-constraints
	@status=0; \
	for step in handoff pads bus-plan layout-picture; do \
	  $(MAKE) --no-print-directory $$step $(ECO3_RELEASE_VARS) || status=1; \
	done; \
	exit $$status

# The constraint patch step must reject a patch that needs an offset
.PHONY: eco3-constraints-fault-check
eco3-constraints-fault-check:
	@mkdir -p $(ECO3)
	@if $(MAKE) --no-print-directory eco3-constraints ECO3_SCRIPTS=$(ECO3)/scripts_fault \
	    ECO3_SDC_PATCH=tests/cases/eco3_sdc_shifted.patch > $(ECO3)/constraints_fault.log 2>&1; then \
	  echo "eco3: the shifted constraint patch was applied, but it must fail"; exit 1; \
	fi
	@grep "does not apply exactly" $(ECO3)/constraints_fault.log
	@rm -rf $(ECO3)/scripts_fault $(ECO3)/scripts_fault.new.*
	@echo "eco3: the constraint patch step rejects a patch that needs an offset"
