# Capture-to-write latency simulation on the netlist

LATENCY_ODB ?= $(FLOW_RESULTS)/6_final.odb
LATENCY_NETLIST ?=
LATENCY_NETLIST_PHASES ?= 16
LATENCY_NETLIST_SAMPLES ?= 300
LATENCY_NETLIST_DIR = $(BUILD)/latency_netlist
LATENCY_NETLIST_NAME ?= $(basename $(notdir $(LATENCY_ODB)))
LATENCY_NETLIST_FILE = $(or $(LATENCY_NETLIST),$(LATENCY_NETLIST_DIR)/$(LATENCY_NETLIST_NAME).v)
LATENCY_BENCH ?= tests/latency
LATENCY_NETLIST_ARGS = --netlist $(LATENCY_NETLIST_FILE) --phases $(LATENCY_NETLIST_PHASES) --samples $(LATENCY_NETLIST_SAMPLES) \
	--bench $(LATENCY_BENCH)

.PHONY: latency-netlist latency-netlist-fault latency-netlist-fault-check latency-netlist-write

# Write the netlist from the database unless one is given
latency_netlist_LABEL = latency: netlist
latency_netlist_STAMP = $(LATENCY_NETLIST_FILE:.v=.stamp)
latency_netlist_FILES = $(LATENCY_NETLIST_FILE)
latency_netlist_RESULTS = $(LATENCY_NETLIST_FILE)
latency_netlist_INPUTS = $(LATENCY_ODB) tests/scan/scan_netlist.tcl
latency_netlist_CHECK = --tool "openroad -version"
LATENCY_NETLIST_STEPS = echo "latency: writing the netlist of $(LATENCY_ODB)"; \
	ODB=$(LATENCY_ODB) NETLIST=$(LATENCY_NETLIST_FILE) openroad -no_init -no_splash -exit -threads 1 \
	  tests/scan/scan_netlist.tcl > $(LATENCY_NETLIST_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(LATENCY_NETLIST_DIR)/netlist.log; rm -f $(LATENCY_NETLIST_FILE); \
	       echo "LATENCY FAIL, the netlist could not be written"; exit 1; }

latency-netlist-write:
ifeq ($(LATENCY_NETLIST),)
	@mkdir -p $(LATENCY_NETLIST_DIR)
	@if [ ! -f $(LATENCY_ODB) ]; then echo "LATENCY FAIL, no database $(LATENCY_ODB)"; exit 1; fi
	$(call stage_run,latency_netlist,$(LATENCY_NETLIST_STEPS))
endif

# Sweep adc_dco phases in every condition on the netlist
latency-netlist: latency-netlist-write
	tests/latency/run.sh $(LATENCY_NETLIST_ARGS)

# Add one cycle to every observed write in the worst condition, which must fail
latency-netlist-fault: latency-netlist-write
	tests/latency/run.sh $(LATENCY_NETLIST_ARGS) --fault

latency-netlist-fault-check:
	@mkdir -p $(LATENCY_NETLIST_DIR)
	@if $(MAKE) --no-print-directory latency-netlist-fault > $(LATENCY_NETLIST_DIR)/fault.log 2>&1; then \
	  echo "latency: make latency-netlist-fault passed, but it must fail"; exit 1; \
	fi
	@grep "LATENCY FAIL" $(LATENCY_NETLIST_DIR)/fault.log
	@grep -q "^FIGURE latency_cycles " $(LATENCY_NETLIST_DIR)/fault.log \
	  || { echo "latency: the netlist fault run failed before it measured"; exit 1; }
	@echo "latency: the netlist latency check rejects a write one cycle late"
