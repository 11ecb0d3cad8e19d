# GDS finishing

PYTHON_EXE ?= python3
IN ?= $(FLOW_RESULTS)/6_final.gds
OUT ?= $(FLOW_RESULTS)/nefyn_lsr.gds

# The streamed layout itself is the input, so the stamp holds for any IN
gds_STAMP = $(OUT:.gds=.stamp)
gds_FILES = $(OUT) $(OUT:.gds=.partial.gds)
gds_RESULTS = $(OUT)
gds_INPUTS = $(IN) scripts/finish_gds.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
gds_UPSTREAM =
gds_CHECK = --tool "klayout -v" --tool "$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)'"
GDS_OPTIONS ?=
gds_SETTINGS = echo "$(GDS_OPTIONS)"
GDS_STEPS = mkdir -p $(dir $(OUT)); \
	$(PYTHON_EXE) scripts/finish_gds.py $(IN) $(OUT:.gds=.partial.gds) --threads $(NUM_CORES) $(GDS_OPTIONS); \
	mv $(OUT:.gds=.partial.gds) $(OUT)

.PHONY: gds

# Add the seal ring and the density fill to the streamed layout
gds:
	$(call stage_run,gds,$(GDS_STEPS))
