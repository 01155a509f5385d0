# PROJECT CHECKS
CHECKS_DIR = build/checks
SCAN_NETLIST ?= $(LAYOUT_DIR)/5_scan_stitch.v
FIGURES_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/wcb.def) $(LAYOUT_DIR)/6_place_detail.def)

.PHONY: checks checks_self_test scan_shift scan_shift_self_test figures figures_self_test crossing

# Every check runs even when an earlier one fails.
checks:
	status=0; for target in scan_shift scan_shift_sdf xcheck bist_sim bist_sim_sdf figures; do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; \
	    exit $$status

checks_self_test:
	status=0; for target in scan_shift_self_test scan_shift_sdf_self_test scan_shift_sdf_hold_self_test xcheck_self_test \
	    bist_sim_self_test bist_sim_sdf_self_test figures_self_test; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; exit $$status

# SCAN SHIFT
scan_shift:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(LAYOUT_DIR)/chains.txt \
	    --out $(CHECKS_DIR)/scan_shift --threads $(THREADS) | tee $(CHECKS_DIR)/scan_shift.log

# The self-test cuts chain 5 short in a copy of the netlist, and the check must find it.
scan_shift_self_test:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(LAYOUT_DIR)/chains.txt \
	    --out $(CHECKS_DIR)/scan_shift --threads $(THREADS) --self-test > $(CHECKS_DIR)/scan_shift_self_test.log; \
	    status=$$?; grep -E '^(self-test|FAIL chain 5|FAIL scan_shift)' $(CHECKS_DIR)/scan_shift_self_test.log; \
	    [ $$status -ne 0 ] && grep -q '^FAIL chain 5:' $(CHECKS_DIR)/scan_shift_self_test.log && \
	    ! grep -q '^FAIL chain [0-46-9]' $(CHECKS_DIR)/scan_shift_self_test.log

# LAYOUT FIGURES
figures:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/design_figures.py $(FIGURES_DEF) | tee $(CHECKS_DIR)/figures.log; status=$$?; \
	    CHECKS_DIR=$(CHECKS_DIR) LAYOUT_DEF=$(FIGURES_DEF) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_figures.tcl \
	    > $(CHECKS_DIR)/clock_figures.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/clock_figures.log || echo "FAIL clock figures: no verdict"; \
	    exit $$status

# The small layout in tests/cases breaks every limit of the layout figures.
figures_self_test:
	python3 scripts/design_figures.py tests/cases/figures_bad.def; status=$$?; \
	    [ $$status -ne 0 ] && [ "$$(python3 scripts/design_figures.py tests/cases/figures_bad.def | grep -c '^FAIL')" -eq 4 ]

# CROSSING OVER THE MACRO COLUMNS
# M6 and M5 use over each column on the routed layout, against the plan's crossing budget.
crossing:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; QT_QPA_PLATFORM=offscreen COLUMN_PICTURE=$(abspath $(CHECKS_DIR))/crossing_m6.png \
	    LAYOUT_DEF=$(LAYOUT_DIR)/wcb.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/column_crossing.tcl \
	    2>&1 | tee $(CHECKS_DIR)/crossing.log | grep -E '^(PASS|FAIL|region|column)'

# HOLD CELLS AND WORST PATHS
# Reports for the run records, on the final layout with its own extraction: the hold cells by
# the class of endpoint they serve, and the five worst setup paths at SS and hold paths at FF.
.PHONY: hold_cells worst_paths
hold_cells worst_paths:
	LAYOUT_DIR=$(LAYOUT_DIR) OPENROAD=$(OPENROAD) THREADS=$(THREADS) $(OPENROAD) -no_init -threads $(THREADS) \
	    -exit scripts/$@.tcl > $(LAYOUT_DIR)/$@.log 2>&1 || (tail -20 $(LAYOUT_DIR)/$@.log; exit 1)
	cat $(LAYOUT_DIR)/$@.rpt
