# HAND-OFF VIEWS
# Every view is written from the final database of the layout. The abstract, each timing model
# and each mode's constraints run in sessions of their own, and rerun when the content of a
# script or constraint file that they read changes.
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_SDC_DIR = $(LAYOUT_DIR)/views_sdc
VIEW_CORNERS = ss ff
VIEW_MODES = func bist shift capture
VIEW_FILES = $(VIEWS_DIR)/wcb.lef $(VIEWS_DIR)/wcb.v $(VIEWS_DIR)/chains.txt \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcb_$(corner).lib $(VIEWS_DIR)/wcb_$(corner).spef \
        $(VIEWS_DIR)/wcb_$(corner).sdf $(VIEWS_DIR)/wcb_shift_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/wcb_$(mode).sdc)
VIEW_SCRIPTS = $(call layout_stamp,flow/views.tcl flow/settings.tcl)

define view_session
	@mkdir -p $(VIEWS_DIR)
	VIEW=$(1) VIEW_SDC=$(2) $(PNR) flow/views.tcl > $(LAYOUT_DIR)/views_$(1).log 2>&1 || \
	    (tail -30 $(LAYOUT_DIR)/views_$(1).log; exit 1)
endef

.PHONY: check_views check_views_self_test check_views_sdc_self_test

$(VIEWS_DIR)/wcb.lef: $(LAYOUT_DIR)/11_finish.odb $(VIEW_SCRIPTS)
	$(call view_session,abstract)

# The constraints of a timing model lose their input driving cell, which some model writers
# count into every arc. The common file is filtered beside the mode's, which sources it from
# its own folder.
$(VIEW_SDC_DIR)/wcb_common.sdc: $(call layout_stamp,constraints/wcb_common.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/wcb_common.sdc > $@
	! grep -n set_driving_cell $@

$(VIEW_SDC_DIR)/wcb_func.sdc $(VIEW_SDC_DIR)/wcb_shift.sdc: $(VIEW_SDC_DIR)/wcb_%.sdc: $(VIEW_SDC_DIR)/wcb_common.sdc \
    $(call layout_stamp,constraints/wcb_%.sdc)
	grep -v '^set_driving_cell' constraints/wcb_$*.sdc > $@
	! grep -n set_driving_cell $@

# Functional models, and the parasitics and delays of their corner.
$(VIEWS_DIR)/wcb_%.lib $(VIEWS_DIR)/wcb_%.spef $(VIEWS_DIR)/wcb_%.sdf: $(LAYOUT_DIR)/11_finish.odb $(VIEW_SDC_DIR)/wcb_func.sdc $(VIEW_SCRIPTS)
	$(call view_session,$*,$(VIEW_SDC_DIR)/wcb_func.sdc)

# Scan shift models, on the parasitics of the functional session.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcb_shift_$(corner).lib): $(VIEWS_DIR)/wcb_shift_%.lib: \
    $(LAYOUT_DIR)/11_finish.odb $(VIEWS_DIR)/wcb_%.spef $(VIEW_SDC_DIR)/wcb_shift.sdc \
    $(VIEW_SCRIPTS)
	$(call view_session,shift_$*,$(VIEW_SDC_DIR)/wcb_shift.sdc)

# Each mode's constraints as the timer resolves them, from the committed files, driving cell
# included.
$(VIEWS_DIR)/wcb_%.sdc: $(LAYOUT_DIR)/11_finish.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcb_$(corner).spef) \
    $(call layout_stamp,constraints/wcb_%.sdc constraints/wcb_common.sdc) $(VIEW_SCRIPTS)
	$(call view_session,sdc_$*,constraints/wcb_$*.sdc)

$(VIEWS_DIR)/wcb.v $(VIEWS_DIR)/chains.txt: $(VIEWS_DIR)/%: $(LAYOUT_DIR)/11_finish.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$* $@

# SANITY OF THE VIEWS
# A fresh session of the open tools reads every view. The pins of the abstract and of every
# timing model must be the ports of the netlist, and each mode's constraints must read on the
# netlist with no gap, as the flow's own check asks.
define check_views_run
VIEWS_DIR=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_views.tcl > $(2) 2>&1; \
status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(2)
endef

check_views: $(VIEW_FILES)
	$(call check_views_run,$(VIEWS_DIR),$(LAYOUT_DIR)/check_views.log); exit $$status

# The self-test takes the tdo pin out of a copy of the abstract, and only the abstract's pin
# check may fail.
VIEWS_BAD_DIR = $(LAYOUT_DIR)/views_self_test
check_views_self_test: $(VIEW_FILES)
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	for file in $(notdir $(filter-out %.lef,$(VIEW_FILES))); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD_DIR)/$$file; done
	sed '/^  PIN tdo$$/,/^  END tdo$$/d' $(VIEWS_DIR)/wcb.lef > $(VIEWS_BAD_DIR)/wcb.lef
	$(call check_views_run,$(VIEWS_BAD_DIR),$(LAYOUT_DIR)/check_views_self_test.log); \
	    [ $$status -ne 0 ] && grep -q '^FAIL lef_pins:.*tdo' $(LAYOUT_DIR)/check_views_self_test.log && \
	    [ "$$(grep -c '^FAIL' $(LAYOUT_DIR)/check_views_self_test.log)" -eq 1 ]

# The second self-test puts a functional file of tests/cases/ that sources the committed
# constraints and drops an output delay in place of the written one. The written file's own
# check and the gap check of that mode must fail, and nothing else.
VIEWS_SDC_BAD_DIR = $(LAYOUT_DIR)/views_sdc_self_test
check_views_sdc_self_test: $(VIEW_FILES)
	rm -rf $(VIEWS_SDC_BAD_DIR)
	mkdir -p $(VIEWS_SDC_BAD_DIR)
	for file in $(notdir $(filter-out %/wcb_func.sdc,$(VIEW_FILES))); do \
	    ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_SDC_BAD_DIR)/$$file; done
	echo 'source $(abspath tests/cases/wcb_func_free_output.sdc)' > $(VIEWS_SDC_BAD_DIR)/wcb_func.sdc
	$(call check_views_run,$(VIEWS_SDC_BAD_DIR),$(LAYOUT_DIR)/check_views_sdc_self_test.log); \
	    [ $$status -ne 0 ] && grep -q '^FAIL sdc_file/func:' $(LAYOUT_DIR)/check_views_sdc_self_test.log && \
	    grep -q '^FAIL sdc_gaps/func: output_delay 1 (eg_active)' $(LAYOUT_DIR)/check_views_sdc_self_test.log && \
	    [ "$$(grep -c '^FAIL' $(LAYOUT_DIR)/check_views_sdc_self_test.log)" -eq 2 ]

# CONSTRAINT CHECKS
# The self-test checks the globally placed database three times, with the functional
# constraints replaced by a file of tests/cases/ in the last two runs. The committed files must
# pass, a port that does not exist must fail the read, and a dropped output delay must fail
# that port. Each failing run stops at its first fault.
constraint_files = $(foreach mode,$(VIEW_MODES),$(mode)=$(if $(filter func,$(mode)),$(1),constraints/wcb_$(mode).sdc))
define constraints_run
CHECK_DB=$(LAYOUT_DIR)/4_place_global.odb CHECK_STITCHING=unstitched CHECK_SDC="$(call constraint_files,$(2))" \
    $(PNR) flow/check_constraints.tcl > $(LAYOUT_DIR)/constraints_$(1).log 2>&1; \
status=$$?; grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/constraints_$(1).log | cut -c 1-240
endef

.PHONY: constraints_self_test
constraints_self_test: $(LAYOUT_DIR)/4_place_global.odb
	$(call constraints_run,committed,constraints/wcb_func.sdc); [ $$status -eq 0 ]
	$(call constraints_run,unknown_port,tests/cases/wcb_func_unknown_port.sdc); [ $$status -ne 0 ] && \
	    grep -q '^FAIL sdc_read/func: .*eg_req_parity' $(LAYOUT_DIR)/constraints_unknown_port.log && \
	    [ "$$(grep -c '^FAIL' $(LAYOUT_DIR)/constraints_unknown_port.log)" -eq 1 ]
	$(call constraints_run,free_output,tests/cases/wcb_func_free_output.sdc); [ $$status -ne 0 ] && \
	    grep -q '^FAIL sdc_gaps/func: output_delay 1 (eg_active)' $(LAYOUT_DIR)/constraints_free_output.log && \
	    [ "$$(grep -c '^FAIL' $(LAYOUT_DIR)/constraints_free_output.log)" -eq 1 ]
