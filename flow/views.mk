# HAND-OFF VIEWS
# Every view is written from the final database of the layout. The abstract and each corner's
# timing run in sessions of their own, and rerun when the content of a script or constraint
# file that they read changes.
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_SDC = $(LAYOUT_DIR)/views_sdc/wcb_func.sdc
VIEW_CORNERS = ss ff
VIEW_FILES = $(VIEWS_DIR)/wcb.lef $(VIEWS_DIR)/wcb.v $(VIEWS_DIR)/chains.txt \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcb_$(corner).lib $(VIEWS_DIR)/wcb_$(corner).spef)

define view_session
	@mkdir -p $(VIEWS_DIR)
	VIEW=$(1) VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(LAYOUT_DIR)/views_$(1).log 2>&1 || \
	    (tail -30 $(LAYOUT_DIR)/views_$(1).log; exit 1)
endef

.PHONY: check_views check_views_self_test

$(VIEWS_DIR)/wcb.lef: $(LAYOUT_DIR)/11_finish.odb $(call layout_stamp,flow/views.tcl flow/settings.tcl)
	$(call view_session,abstract)

# The functional constraints lose their input driving cell, which some model writers count into
# every arc. The common file is filtered beside them, since the mode's file sources it from its
# own folder.
$(VIEW_SDC): $(call layout_stamp,constraints/wcb_func.sdc constraints/wcb_common.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/wcb_common.sdc > $(@D)/wcb_common.sdc
	grep -v '^set_driving_cell' constraints/wcb_func.sdc > $@
	! grep -n set_driving_cell $(@D)/wcb_common.sdc $@

$(VIEWS_DIR)/wcb_%.lib $(VIEWS_DIR)/wcb_%.spef: $(LAYOUT_DIR)/11_finish.odb $(VIEW_SDC) \
    $(call layout_stamp,flow/views.tcl flow/settings.tcl)
	$(call view_session,$*)

$(VIEWS_DIR)/wcb.v $(VIEWS_DIR)/chains.txt: $(VIEWS_DIR)/%: $(LAYOUT_DIR)/11_finish.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$* $@

# SANITY OF THE VIEWS
# A fresh session of the open tools reads every view, and the pins of the abstract and of both
# timing models must be the ports of the netlist.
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
