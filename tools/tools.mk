# ============================================================================
# tools.mk : tool invocations of the xcc flow
# ============================================================================

SYNTH    := gatesyn
PNR      := laypnr
EQCHECK  := eqcheck
THREADS  := 8

export FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS    := $(foreach m,fakeram7_64x256 fakeregfile_128x64 fakeram7_2048x39,$(ASAP7_LIB_DIR)/$(m).lib)
SLOW_LIBS     := $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# FLOW_DIR, RTL_FILES and FLOW_SDC come from the Makefile
SYNTH_DIR   := $(FLOW_DIR)/synth
ORFS_DIR    := $(FLOW_DIR)/orfs
RESULTS_DIR := $(ORFS_DIR)/results/asap7/xcc/base
EQUIV_DIR   := $(FLOW_DIR)/equiv

# ============================================================================
# Synthesis
# ============================================================================

$(SYNTH_DIR)/xcc.v: tools/synth.tcl $(RTL_FILES) constraints/xcc_common.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# Reference for the equivalence check: the RTL as word-level cells, with the
# macros and the clock gate as boxes and without the scan outputs.
$(SYNTH_DIR)/ref.v: $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) ref --top xcc --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(SYNTH_DIR)/ref.found -o $@ $(RTL_FILES) > $(SYNTH_DIR)/ref.log 2>&1 \
	    || { cat $(SYNTH_DIR)/ref.log; exit 1; }

# ============================================================================
# Floorplan and placement
# ============================================================================

# The stock flow runs on the router with the synthesized netlist in place of
# its own synthesis step. -o keeps it from remaking that step, so each
# floorplan starts from an empty work folder.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
    OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$$(XCC_DONT_USE_CELLS)' \
    -o $(CURDIR)/$(RESULTS_DIR)/1_2_yosys.v -o $(CURDIR)/$(RESULTS_DIR)/1_2_yosys.sdc

# Run a script of the project in the stock flow's setting: its libraries,
# LEFs and folders.
ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

FLOORPLAN_HOOKS := flow/dont_use.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/place_repair.tcl

$(FLOW_DIR)/floorplan.def: $(SYNTH_DIR)/xcc.v $(FLOW_SDC) flow/config.mk $(FLOORPLAN_HOOKS)
	rm -rf $(ORFS_DIR)
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_DIR)/xcc.v $(RESULTS_DIR)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) floorplan > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -30 $(FLOW_DIR)/floorplan.log; exit 1; }
	XCC_ODB=$(CURDIR)/$(RESULTS_DIR)/2_floorplan.odb XCC_DEF=$(CURDIR)/$@ \
	    $(call ORFS_RUN,flow/export.tcl) > /dev/null

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/floorplan.def $(PLACE_HOOKS)
	$(ORFS) clean_place > /dev/null
	$(ORFS) place > $(FLOW_DIR)/place.log 2>&1 || { tail -30 $(FLOW_DIR)/place.log; exit 1; }
	XCC_ODB=$(CURDIR)/$(RESULTS_DIR)/3_place.odb XCC_DEF=$(CURDIR)/$@ \
	    XCC_NETLIST=$(CURDIR)/$(FLOW_DIR)/placed.v $(call ORFS_RUN,flow/export.tcl) > /dev/null

# The checks that stop CI: constraints of each mode against the placed
# design, legal placement and the supplies.
$(FLOW_DIR)/placed.checked: $(FLOW_DIR)/placed.def flow/check_placed.tcl constraints/xcc_func.sdc \
                            constraints/xcc_shift.sdc constraints/xcc_common.sdc
	XCC_DEF=$(CURDIR)/$< XCC_SDC=$(CURDIR)/constraints/xcc_func.sdc \
	    $(call ORFS_RUN,flow/check_placed.tcl) > $(FLOW_DIR)/check_placed_func.log 2>&1 \
	    || { grep -A40 'check_placed' $(FLOW_DIR)/check_placed_func.log | tail -40; exit 1; }
	XCC_DEF=$(CURDIR)/$< XCC_SDC=$(CURDIR)/constraints/xcc_shift.sdc \
	    $(call ORFS_RUN,flow/check_placed.tcl) > $(FLOW_DIR)/check_placed_shift.log 2>&1 \
	    || { grep -A40 'check_placed' $(FLOW_DIR)/check_placed_shift.log | tail -40; exit 1; }
	touch $@

$(FLOW_DIR)/floorplan.checked: $(FLOW_DIR)/placed.def scripts/check_floorplan.tcl
	XCC_FLOORPLAN_DEF=$(CURDIR)/$(FLOW_DIR)/floorplan.def XCC_PLACED_DEF=$(CURDIR)/$< \
	    $(call ORFS_RUN,scripts/check_floorplan.tcl) > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    || { grep -E '^(ok|MISS)' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(ok|MISS)' $(FLOW_DIR)/check_floorplan.log
	touch $@

# The same checks on other inputs, for the tests of tests/flow_checks.sh:
#   make check-placed-on DEF=.. SDC=..
#   make check-floorplan-on FLOORPLAN_DEF=.. DEF=..
.PHONY: check-placed-on check-floorplan-on
check-placed-on:
	XCC_DEF=$(abspath $(DEF)) XCC_SDC=$(abspath $(SDC)) $(call ORFS_RUN,flow/check_placed.tcl)

check-floorplan-on:
	XCC_FLOORPLAN_DEF=$(abspath $(FLOORPLAN_DEF)) XCC_PLACED_DEF=$(abspath $(DEF)) \
	    $(call ORFS_RUN,scripts/check_floorplan.tcl)

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down. The placed netlist
# is compared with scan_en held low and the scan outputs taken off both sides.
EQUIV_REAL = $(realpath $(FLOW_DIR))/equiv

$(FLOW_DIR)/equiv.pass: $(FLOW_DIR)/placed.def $(SYNTH_DIR)/ref.v tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	XCC_ODB=$(CURDIR)/$(RESULTS_DIR)/3_place.odb XCC_NETLIST=$(EQUIV_REAL)/in/net.v XCC_DROP_SCAN_OUT=1 \
	    $(call ORFS_RUN,flow/export.tcl) > /dev/null
	sed -e "s|@LIBERTY_FILES@|[$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
	touch $@

comma := ,
