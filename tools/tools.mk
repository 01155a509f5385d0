# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# A layout script runs as $(PNR) SCRIPT.tcl: OpenROAD commands in batch, exiting at its end.
# PNR_HOOKS gives the options that laypnr needs beyond OpenROAD's commands (tools/pnr_hooks.tcl).
PNR_HOOKS = tools/pnr_hooks.tcl
PNR = PNR_HOOKS=$(PNR_HOOKS) PNR_THREADS=$(THREADS) $(LAYPNR) -no_init -threads $(THREADS) -exit
SIM = $(POPPY) sim

# LIBRARIES
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIB = $(ASAP7_LIB)/fakeregfile_64x64.lib

# SYNTHESIS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = build/synth

.PHONY: synth equivalence
synth: $(SYNTH_DIR)/wcb.v

$(SYNTH_DIR)/wcb.v: tools/synth.tcl design.json $(RTL_FILES) constraints/wcb_func.sdc constraints/wcb_common.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder of the synthesis run with its inputs one level down. The scan outputs, which only the
# scanned netlist drives, are compared in neither design. An x of the reference is held free:
# no read of the RTL is out of range, so none is needed.
EQ_NETLIST ?= $(SYNTH_DIR)/wcb.v
EQ_ROOT = $(realpath $(SYNTH_DIR))
EQ_DIR = $(EQ_ROOT)/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),'$(lib)'))]

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)
	$(GATESYN) ref --top wcb $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	    --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/ref.v $(RTL_FILES)
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/wcb.v --top wcb --port scan_out
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_ROOT) && $(EQCHECK) --config eqcheck/job.yaml

# FOUR-STATE CHECK
# The RTL and a netlist start from unknown registers, and every control output must be known
# once both resets have been held. The self-test leaves the resets high, so the check must fail.
XCHECK_DIR = build/checks/xcheck
XCHECK_NETLIST ?= $(LAYOUT_DIR)/5_scan_stitch.v
XCHECK_BENCH = sim/fakeregfile_64x64.sv tests/xcheck_tb.sv --top xcheck_tb --threads 4 -nospecify

define xcheck_run
$(SIM) -f $(XCHECK_DIR)/cells.f $(2) $(XCHECK_BENCH) $(3) > $(XCHECK_DIR)/$(1).log 2>&1; \
status=$$?; verdict=$$(grep -o -m1 -E '(PASS|FAIL) xcheck.*' $(XCHECK_DIR)/$(1).log); \
echo "$${verdict:-FAIL xcheck: no verdict in $(XCHECK_DIR)/$(1).log} ($(1))"
endef

.PHONY: xcheck xcheck_self_test
xcheck:
	mkdir -p $(XCHECK_DIR)
	python3 scripts/cell_models.py $(XCHECK_DIR)/cells > $(XCHECK_DIR)/cells.f
	$(call xcheck_run,rtl,$(RTL_FILES)); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]
	$(call xcheck_run,netlist,$(XCHECK_NETLIST)); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]

xcheck_self_test:
	mkdir -p $(XCHECK_DIR)
	python3 scripts/cell_models.py $(XCHECK_DIR)/cells > $(XCHECK_DIR)/cells.f
	$(call xcheck_run,self_test,$(RTL_FILES),+skip_reset); [ $$status -ne 0 ] && [[ "$$verdict" == FAIL\ xcheck:\ control* ]]

# BIST ON THE ROUTED NETLIST
# A clean run, then one with a bit broken in data macro 3 and one in the mask macro, each started
# and read through the TAP. The self-test expects the fail bit of macro 4 for the fault in macro 3,
# so the check must fail.
BIST_DIR = build/checks/bist
BIST_NETLIST ?= $(LAYOUT_DIR)/wcb.v
BIST_BENCH = sim/fakeregfile_64x64.sv tests/bist_routed_tb.sv --top bist_routed_tb --threads 4 -nospecify

define bist_run
$(SIM) -f $(BIST_DIR)/cells.f $(BIST_NETLIST) $(BIST_BENCH) $(2) > $(BIST_DIR)/$(1).log 2>&1; \
status=$$?; verdict=$$(grep -o -m1 -E '(PASS|FAIL) bist_routed.*' $(BIST_DIR)/$(1).log); \
echo "$${verdict:-FAIL bist_routed: no verdict in $(BIST_DIR)/$(1).log} ($(1))"
endef

.PHONY: bist_sim bist_sim_self_test
bist_sim:
	mkdir -p $(BIST_DIR)
	python3 scripts/cell_models.py $(BIST_DIR)/cells > $(BIST_DIR)/cells.f
	$(call bist_run,clean,); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]
	$(call bist_run,fault_data3,+macro_fault=u_data3); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]
	$(call bist_run,fault_mask,+macro_fault=u_mask); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]

bist_sim_self_test:
	mkdir -p $(BIST_DIR)
	python3 scripts/cell_models.py $(BIST_DIR)/cells > $(BIST_DIR)/cells.f
	$(call bist_run,self_test,+macro_fault=u_data3 +expect_fault=u_data4); [ $$status -ne 0 ] && \
	    [[ "$$verdict" == FAIL\ bist_routed:* ]]

# ANNOTATED SIMULATION
# Runs on the routed netlist with the delays that the hand-off views give in SDF, the maximum
# values at SS and the minimum at FF. The cell models keep the kit's register outputs, and the
# macro model is timed at its pins. The timing checks only report, so each run's list of
# violations is judged afterwards: any violation from the given point on fails the run, unless
# it lies on a synchronizer's first stage, which samples another clock domain.
ANNOTATED_DIR = build/checks/annotated
ANNOTATED_SDF = $(VIEWS_DIR)/wcb_ss.sdf $(VIEWS_DIR)/wcb_ff.sdf
ANNOTATED_OPTIONS = --threads 4 -sdf_macro fakeregfile_64x64
SYNC_FIRST_STAGES = *_sync.stage1_q*

define annotated_models
mkdir -p $(ANNOTATED_DIR)
python3 scripts/cell_models.py --annotated $(ANNOTATED_DIR)/cells > $(ANNOTATED_DIR)/cells.f
endef

define timing_checks
rm -f $(ANNOTATED_DIR)/$(1).counted; \
python3 tools/poppy/timing_checks.py --name $(1) --report $(ANNOTATED_DIR)/$(1).tchk --log $(ANNOTATED_DIR)/$(1).log \
    --scope $(2) --exempt '$(SYNC_FIRST_STAGES)' --counted $(ANNOTATED_DIR)/$(1).counted $(3) > $(ANNOTATED_DIR)/$(1).checks; \
checks_status=$$?; cat $(ANNOTATED_DIR)/$(1).checks
endef

define timing_fails
[ $$checks_status -ne 0 ] && grep -q '^FAIL timing_checks: $(1): [0-9]* violations counted' $(ANNOTATED_DIR)/$(1).checks
endef

# BIST WITH ANNOTATED DELAYS
# The three runs of bist_sim at each corner. Violations count from the release of rst_n, because
# the registers start unknown and the reset spreads through its tree at the first clock edges.
# The self-test runs the clean case at SS with core_clk at 600 ps and at 800 ps. The timing
# checks must fail in both, and the status at 600 ps must be wrong.
define bist_sdf_run
$(SIM) -f $(ANNOTATED_DIR)/cells.f $(BIST_NETLIST) sim/fakeregfile_64x64.sv tests/bist_routed_tb.sv --top bist_routed_tb \
    $(ANNOTATED_OPTIONS) -sdf $(3):bist_routed_tb.dut=$(VIEWS_DIR)/wcb_$(2).sdf -tchk_report $(ANNOTATED_DIR)/$(1).tchk \
    $(4) > $(ANNOTATED_DIR)/$(1).log 2>&1; \
status=$$?; verdict=$$(grep -o -m1 -E '(PASS|FAIL) bist_routed.*' $(ANNOTATED_DIR)/$(1).log); \
echo "$${verdict:-FAIL bist_routed: no verdict in $(ANNOTATED_DIR)/$(1).log} ($(1))"; \
$(call timing_checks,$(1),bist_routed_tb.dut,)
endef

define bist_sdf_pass
$(call bist_sdf_run,$(1),$(2),$(3),$(4)); [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]] && [ $$checks_status -eq 0 ]
endef

# The views folder is set by a makefile that is read after this one.
.SECONDEXPANSION:
.PHONY: bist_sim_sdf bist_sim_sdf_self_test scan_shift_sdf scan_shift_sdf_self_test scan_shift_sdf_hold_self_test
bist_sim_sdf: $$(ANNOTATED_SDF)
	$(annotated_models)
	$(call bist_sdf_pass,bist_ss_clean,ss,max,)
	$(call bist_sdf_pass,bist_ss_fault_data3,ss,max,+macro_fault=u_data3)
	$(call bist_sdf_pass,bist_ss_fault_mask,ss,max,+macro_fault=u_mask)
	$(call bist_sdf_pass,bist_ff_clean,ff,min,)
	$(call bist_sdf_pass,bist_ff_fault_data3,ff,min,+macro_fault=u_data3)
	$(call bist_sdf_pass,bist_ff_fault_mask,ff,min,+macro_fault=u_mask)

bist_sim_sdf_self_test: $$(ANNOTATED_SDF)
	$(annotated_models)
	$(call bist_sdf_run,bist_self_test_600ps,ss,max,+period_ns=0.6); [ $$status -ne 0 ] && \
	    [[ "$$verdict" == FAIL\ bist_routed:* ]] && $(call timing_fails,bist_self_test_600ps)
	$(call bist_sdf_run,bist_self_test_800ps,ss,max,+period_ns=0.8); $(call timing_fails,bist_self_test_800ps)

# SCAN SHIFT WITH ANNOTATED DELAYS
# Every chain shifts at 10 ns, from the stimulus and with the comparison of scan_shift, at FF
# with the minimum values, where hold is closest, and at SS with the maximum. The run has no
# reset, and every violation counts. The self-test shifts at SS with 1 ns clocks, where the
# chains and the timing checks must fail.
SCAN_SDF_NETLIST ?= $(LAYOUT_DIR)/wcb.v
SCAN_SDF_CHAINS = python3 scripts/scan_shift_sim.py --chains $(LAYOUT_DIR)/chains.txt --out $(ANNOTATED_DIR)

define scan_sdf_run
cycles=$$($(SCAN_SDF_CHAINS) --stimulus-only | sed -n 's/^stimulus .*: cycles //p'); \
rm -f $(ANNOTATED_DIR)/$(1).response; \
$(SIM) -f $(ANNOTATED_DIR)/cells.f $(SCAN_SDF_NETLIST) sim/fakeregfile_64x64.sv tests/scan_shift_tb.sv --top scan_shift_tb \
    $(ANNOTATED_OPTIONS) -sdf $(3):scan_shift_tb.dut=$(2) -tchk_report $(ANNOTATED_DIR)/$(1).tchk \
    +stimulus=$(ANNOTATED_DIR)/stimulus.hex +response=$(ANNOTATED_DIR)/$(1).response +cycles=$$cycles $(4) \
    > $(ANNOTATED_DIR)/$(1).log 2>&1; \
status=$$?; \
$(SCAN_SDF_CHAINS) --response $(ANNOTATED_DIR)/$(1).response > $(ANNOTATED_DIR)/$(1).compare; \
compare_status=$$?; grep -v '^PASS chain ' $(ANNOTATED_DIR)/$(1).compare; \
$(call timing_checks,$(1),scan_shift_tb.dut,--from-ns 0)
endef

scan_shift_sdf: $$(ANNOTATED_SDF)
	$(annotated_models)
	$(call scan_sdf_run,scan_ff,$(VIEWS_DIR)/wcb_ff.sdf,min,); [ $$status -eq 0 ] && [ $$compare_status -eq 0 ] && [ $$checks_status -eq 0 ]
	$(call scan_sdf_run,scan_ss,$(VIEWS_DIR)/wcb_ss.sdf,max,); [ $$status -eq 0 ] && [ $$compare_status -eq 0 ] && [ $$checks_status -eq 0 ]

scan_shift_sdf_self_test: $$(ANNOTATED_SDF)
	$(annotated_models)
	$(call scan_sdf_run,scan_self_test_1ns,$(VIEWS_DIR)/wcb_ss.sdf,max,+period_ns=1.0); [ $$compare_status -ne 0 ] && \
	    grep -q '^FAIL scan_shift: scan_self_test_1ns.response: a chain does not shift' \
	    $(ANNOTATED_DIR)/scan_self_test_1ns.compare && $(call timing_fails,scan_self_test_1ns)

# LATE CLOCK LEAF
# The hold self-test shifts at FF with the minimum values, on two copies of the delays in which
# the core_clk leaf buffer with the most chain entries is late. An entry is a register of that
# leaf whose chain predecessor is a flop on another leaf, with no lockup latch between them.
# In the first copy the leaf is late by the time that puts the falling bit of most entries just
# after the late edge, within the hold limit. The timing checks must fail, with hold misses on
# at least half of those entries and no violation elsewhere. In the second copy it is 500 ps
# late, so every entry takes the new bit well before the edge and no check window sees it.
# Each chain with entries must then shift exactly one cycle short for every entry.
LATE_LEAF_DIR = $(ANNOTATED_DIR)/late_leaf
LATE_LEAF = python3 scripts/late_clock_leaf.py --netlist $(SCAN_SDF_NETLIST) --chains $(LAYOUT_DIR)/chains.txt \
    --sdf $(VIEWS_DIR)/wcb_ff.sdf

define late_leaf_judge
python3 scripts/late_clock_leaf.py --out $(LATE_LEAF_DIR)/$(1) --judge --violations $(ANNOTATED_DIR)/$(2).counted \
    --compare $(ANNOTATED_DIR)/$(2).compare
endef

scan_shift_sdf_hold_self_test: $$(ANNOTATED_SDF)
	$(annotated_models)
	$(LATE_LEAF) --out $(LATE_LEAF_DIR)/window
	$(call scan_sdf_run,scan_self_test_hold,$(LATE_LEAF_DIR)/window/wcb_ff_late_leaf.sdf,min,); \
	    $(call timing_fails,scan_self_test_hold) && $(call late_leaf_judge,window,scan_self_test_hold)
	$(LATE_LEAF) --out $(LATE_LEAF_DIR)/race --delay-ps 500
	$(call scan_sdf_run,scan_self_test_race,$(LATE_LEAF_DIR)/race/wcb_ff_late_leaf.sdf,min,); \
	    [ $$compare_status -ne 0 ] && $(call late_leaf_judge,race,scan_self_test_race)
