# BUILD SETTINGS
SHELL := /bin/bash
.DELETE_ON_ERROR:
CONFIG := signoff/wcb.toml
SIGNOFF ?= signoff
JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: all model bench early ci signoff views clean

all: gds

# MODEL CHECKING (outside CI)
model:
	python3 model/murphi/run_models.py

# SIGN-OFF OF THE FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# CONSTRAINTS ON THE STITCHED PLACEMENT
early: $(LAYOUT_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(LAYOUT_DIR)/5_scan_stitch.def

# CONTINUOUS INTEGRATION
# The flow runs through global placement, which stops on a constraint gap, and chain stitching.
# The constraint check must also fail on the bad files of tests/cases. Equivalence is proved on the
# stitched netlist, with the scan enable held low and the scan outputs left out.
ci:
	python3 model/wcb_model.py --check
	$(MAKE) bench
	$(MAKE) scan_stitch
	$(MAKE) constraints_self_test
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/5_scan_stitch.v
	$(MAKE) early
	$(MAKE) check_floorplan CHECK_STAGE=5_scan_stitch

# WHOLE SIGN-OFF
# The layout is rebuilt from the checkout, then the project's own checks and the sign-off run.
# A failing own check does not stop the sign-off run, but fails the target.
signoff:
	$(MAKE) gds layout_pictures
	status=0; \
	$(MAKE) -k check_floorplan CHECK_STAGE=11_finish || status=1; \
	$(MAKE) -k checks SCAN_NETLIST=$(LAYOUT_DIR)/wcb.v XCHECK_NETLIST=$(LAYOUT_DIR)/wcb.v || status=1; \
	$(MAKE) -k views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Abstract, timing models and parasitics per corner, netlist and chain order (doc/handoff.rst).
views: check_views

clean:
	rm -rf build/*
