# LAYOUT
# Each stage runs one script of flow/ and leaves a database and a DEF in the layout folder.
# Stages depend on the contents of the files they read: a file's stamp holds its hash and is
# rewritten only when that changes, so a touched but unchanged file reruns nothing.
LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/wcb.v
OPENROAD ?= openroad
THREADS ?= 8
LAYOUT_SDC = $(sort $(wildcard constraints/wcb_*.sdc))
export LAYOUT_DIR SYNTH_NETLIST

layout_stamp = $(patsubst %,$(LAYOUT_DIR)/stamps/%.sha256,$(1))

$(LAYOUT_DIR)/stamps/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# A stage's log keeps the tool's output, and its tail is shown when the stage fails.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(1).log; exit 1)
endef

.PHONY: floorplan pdn scan_replace place_global scan_stitch place_detail place layout_pictures check_floorplan
.PHONY: cts route_global route_detail eco finish gds layout

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan_replace: $(LAYOUT_DIR)/3_scan_replace.odb
place_global: $(LAYOUT_DIR)/4_place_global.odb
scan_stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
place_detail: $(LAYOUT_DIR)/6_place_detail.odb
place: place_detail
layout_pictures: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/1_floorplan.odb: $(call layout_stamp,flow/floorplan.tcl flow/settings.tcl $(SYNTH_NETLIST))
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call layout_stamp,flow/pdn.tcl flow/settings.tcl)
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_scan_replace.odb: $(LAYOUT_DIR)/2_pdn.odb $(call layout_stamp,flow/scan_replace.tcl flow/settings.tcl)
	$(call layout_stage,scan_replace)

$(LAYOUT_DIR)/4_place_global.odb: $(LAYOUT_DIR)/3_scan_replace.odb \
    $(call layout_stamp,flow/place_global.tcl flow/check_constraints.tcl flow/settings.tcl $(LAYOUT_SDC))
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_DIR)/4_place_global.odb $(call layout_stamp,flow/scan_stitch.tcl flow/scan_order.tcl flow/settings.tcl)
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/6_place_detail.odb: $(LAYOUT_DIR)/5_scan_stitch.odb \
    $(call layout_stamp,flow/place_detail.tcl flow/test_nets.tcl flow/settings.tcl $(LAYOUT_SDC))
	$(call layout_stage,place_detail)

cts: $(LAYOUT_DIR)/7_cts.odb
route_global: $(LAYOUT_DIR)/8_route_global.odb
route_detail: $(LAYOUT_DIR)/9_route_detail.odb
eco: $(LAYOUT_DIR)/10_eco.odb
finish: $(LAYOUT_DIR)/11_finish.odb
gds: $(LAYOUT_DIR)/wcb.gds
layout: gds

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/6_place_detail.odb \
    $(call layout_stamp,flow/cts.tcl flow/clock_balance.tcl flow/clock_trim.tcl flow/scan_leaf_order.tcl flow/scan_order.tcl flow/test_nets.tcl flow/settings.tcl \
        $(PNR_HOOKS) $(LAYOUT_SDC))
	$(call layout_stage,cts)

$(LAYOUT_DIR)/8_route_global.odb: $(LAYOUT_DIR)/7_cts.odb \
    $(call layout_stamp,flow/route_global.tcl flow/test_nets.tcl flow/settings.tcl $(PNR_HOOKS) $(LAYOUT_SDC))
	$(call layout_stage,route_global)

$(LAYOUT_DIR)/9_route_detail.odb: $(LAYOUT_DIR)/8_route_global.odb \
    $(call layout_stamp,flow/route_detail.tcl flow/settings.tcl)
	$(call layout_stage,route_detail)

$(LAYOUT_DIR)/10_eco.odb: $(LAYOUT_DIR)/9_route_detail.odb \
    $(call layout_stamp,flow/eco.tcl flow/clock_balance.tcl flow/clock_trim.tcl flow/test_nets.tcl flow/settings.tcl $(PNR_HOOKS) $(LAYOUT_SDC))
	$(call layout_stage,eco)

# The final DEF and netlist are named after the design, for sign-off and the hand-off views.
$(LAYOUT_DIR)/11_finish.odb: $(LAYOUT_DIR)/10_eco.odb $(call layout_stamp,flow/finish.tcl flow/settings.tcl)
	$(call layout_stage,finish)

# The GDS merge runs in KLayout's Python module, from the final DEF and the kit's cell layouts.
PYTHON_EXE ?= python3
$(LAYOUT_DIR)/wcb.gds: $(LAYOUT_DIR)/11_finish.odb $(call layout_stamp,flow/stream_gds.py)
	$(PYTHON_EXE) flow/stream_gds.py --def $(LAYOUT_DIR)/wcb.def --out $@ \
	    > $(LAYOUT_DIR)/stream_gds.log 2>&1 || (tail -30 $(LAYOUT_DIR)/stream_gds.log; exit 1)

# Pictures come from the open viewer, which reads the DEF, not the database.
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/6_place_detail.odb $(call layout_stamp,flow/picture.tcl flow/settings.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture.log; exit 1)

# The check holds a stage's placement to the floorplan and scan targets, by default the last.
CHECK_STAGE ?= 6_place_detail
$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/wcb.gds $(call layout_stamp,flow/picture_routed.tcl flow/settings.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture_routed.tcl \
	    > $(LAYOUT_DIR)/picture_routed.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture_routed.log; exit 1)

check_floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	PLACED_DEF=$(LAYOUT_DIR)/$(CHECK_STAGE).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# The test-control check must refuse a net that hangs forty scan-enable pins on one small buffer.
.PHONY: test_nets_self_test
test_nets_self_test: $(LAYOUT_DIR)/6_place_detail.odb
	$(PNR) tests/cases/test_nets_overloaded.tcl > $(LAYOUT_DIR)/test_nets_self_test.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/test_nets_self_test.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS the check refused it' $(LAYOUT_DIR)/test_nets_self_test.log
