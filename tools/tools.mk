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

FLOORPLAN_HOOKS := flow/dont_use.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl \
                   flow/fastroute.tcl
PLACE_HOOKS     := flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl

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
# Clock tree, routing and finishing
# ============================================================================

# Each stage starts from the database of the one before, so a change of the
# routing settings reruns routing and finishing alone.
CTS_HOOKS    := flow/cts_prepare.tcl flow/cts_repair.tcl
ROUTE_HOOKS  := flow/route_overflow.tcl flow/route_again.tcl
FINISH_HOOKS := flow/layer_rc.tcl

$(FLOW_DIR)/cts.done: $(FLOW_DIR)/placed.def $(CTS_HOOKS) $(FLOW_SDC)
	$(ORFS) clean_cts > /dev/null
	$(ORFS) cts > $(FLOW_DIR)/cts.log 2>&1 || { tail -30 $(FLOW_DIR)/cts.log; exit 1; }
	grep -h 'CTS-0901\|^worst slack\|^tns' $(ORFS_DIR)/logs/asap7/xcc/base/4_1_cts.log
	touch $@

$(FLOW_DIR)/routed.def: $(FLOW_DIR)/cts.done $(ROUTE_HOOKS) scripts/check_overflow.py
	$(ORFS) clean_route > /dev/null
	$(ORFS) route > $(FLOW_DIR)/route.log 2>&1 || { tail -30 $(FLOW_DIR)/route.log; exit 1; }
	python3 scripts/check_overflow.py $(ORFS_DIR)/logs/asap7/xcc/base/5_1_grt.log
	XCC_ODB=$(CURDIR)/$(RESULTS_DIR)/5_route.odb XCC_DEF=$(CURDIR)/$@ \
	    $(call ORFS_RUN,flow/export.tcl) > /dev/null

# Fill, the final database with its DEF, netlist and SPEF, and the GDS with
# the SRAMs as black boxes.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/routed.def $(FINISH_HOOKS)
	$(ORFS) clean_finish > /dev/null
	$(ORFS) finish > $(FLOW_DIR)/finish.log 2>&1 || { tail -30 $(FLOW_DIR)/finish.log; exit 1; }
	cp $(RESULTS_DIR)/6_final.v $(FLOW_DIR)/final.v
	cp $(RESULTS_DIR)/6_final.spef $(FLOW_DIR)/final.spef
	cp $(RESULTS_DIR)/6_final.gds $(FLOW_DIR)/final.gds
	cp $(RESULTS_DIR)/6_final.def $@

# ============================================================================
# Hand-off views
# ============================================================================

# One session for each corner: with several loaded, the fast view takes the
# slow clock-to-output. The constraints are read without port drivers, which
# a timing model would count into every arc.
VIEW_CORNERS := SS TT FF

$(FLOW_DIR)/views/xcc.lef: $(FLOW_DIR)/final.def flow/views.tcl
	mkdir -p $(FLOW_DIR)/views
	$(foreach corner,$(VIEW_CORNERS),XCC_VIEW_CORNER=$(corner) XCC_VIEWS=$(CURDIR)/$(FLOW_DIR)/views \
	    XCC_VIEW_ODB=$(CURDIR)/$(RESULTS_DIR)/6_final.odb XCC_VIEW_SDC=$(CURDIR)/constraints/xcc_func.sdc \
	    XCC_VIEW_SPEF=$(CURDIR)/$(RESULTS_DIR)/6_final.spef \
	    $(call ORFS_RUN,flow/views.tcl) > $(FLOW_DIR)/views/$(corner).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views/$(corner).log; exit 1; };)
	cp $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FLOW_DIR)/views/
	cp constraints/xcc_func.sdc constraints/xcc_shift.sdc constraints/xcc_common.sdc $(FLOW_DIR)/views/

# ============================================================================
# Checks of the routed design
# ============================================================================

# Insertion delay and skew at each corner, one session each
CLOCK_CORNERS := SS TT FF

$(FLOW_DIR)/clock_tree.checked: $(FLOW_DIR)/final.def scripts/clock_tree.tcl
	$(foreach corner,$(CLOCK_CORNERS),XCC_CORNER=$(corner) XCC_DEF=$(CURDIR)/$< \
	    XCC_SDC=$(CURDIR)/constraints/xcc_func.sdc $(call ORFS_RUN,scripts/clock_tree.tcl) \
	    > $(FLOW_DIR)/clock_tree_$(corner).log 2>&1; \
	    grep -E '^(ok|MISS)' $(FLOW_DIR)/clock_tree_$(corner).log \
	    && grep -q '^clock_tree: passed' $(FLOW_DIR)/clock_tree_$(corner).log || exit 1;)
	touch $@

# The same check on other inputs: make check-clock-tree-on DEF=.. CORNER=..
.PHONY: check-clock-tree-on
check-clock-tree-on:
	XCC_CORNER=$(CORNER) XCC_DEF=$(abspath $(DEF)) XCC_SDC=$(CURDIR)/constraints/xcc_func.sdc \
	    $(call ORFS_RUN,scripts/clock_tree.tcl)

# ============================================================================
# Netlist simulation
# ============================================================================

# The kit ships cell models for RVT alone. A run-time copy serves LVT and
# SLVT under their names, and each flop's output gets 10 ps, so that a flop
# behind a deeper branch of the zero-delay clock tree does not take the
# value that a flop ahead of it has just clocked.
SIM          := poppy
SIM_DIR      := $(FLOW_DIR)/sim
CELL_MODELS  := $(foreach kind,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(kind).v)
SRAM_MODELS  := $(wildcard rtl/models/*.v)

$(SIM_DIR)/cells.v: $(CELL_MODELS)
	mkdir -p $(SIM_DIR)
	for vt in R L SL; do \
	    cat $(CELL_MODELS) | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/'; \
	done > $@

# One run of a bench on a netlist: $(call SIM_RUN,BENCH,NETLIST,LOG,PLUSARGS)
SIM_RUN = $(SIM) sim -nospecify --threads $(THREADS) --top $(basename $(notdir $(1))) --seed 1 \
    $(SIM_DIR)/cells.v $(SRAM_MODELS) $(2) $(1) $(4) > $(3) 2>&1

$(FLOW_DIR)/reset_x.pass: $(FLOW_DIR)/final.def $(SIM_DIR)/cells.v scripts/reset_x_tb.sv
	$(call SIM_RUN,scripts/reset_x_tb.sv,$(FLOW_DIR)/final.v,$(SIM_DIR)/reset_x.log) \
	    || { grep -E 'reset_x|rror' $(SIM_DIR)/reset_x.log | head -20; exit 1; }
	grep 'reset_x:' $(SIM_DIR)/reset_x.log
	touch $@

# Chain lengths come from the stitching record of the placement.
chain_lengths = $$(awk '{count[$$1]++} END {for (c in count) printf "+length%d=%d ", c, count[c]}' $(1))

$(FLOW_DIR)/scan_shift.pass: $(FLOW_DIR)/final.def $(SIM_DIR)/cells.v scripts/scan_shift_tb.sv
	$(call SIM_RUN,scripts/scan_shift_tb.sv,$(FLOW_DIR)/final.v,$(SIM_DIR)/scan_shift.log,$(call chain_lengths,$(ORFS_DIR)/reports/asap7/xcc/base/scan_chains.txt)) \
	    || { grep -E 'scan_shift|rror' $(SIM_DIR)/scan_shift.log | head -20; exit 1; }
	grep 'scan_shift:' $(SIM_DIR)/scan_shift.log
	touch $@

# The same benches on other inputs, for tests/own_checks.sh:
#   make sim-reset-x-on NETLIST=..
#   make sim-scan-shift-on NETLIST=.. CHAINS=..
.PHONY: sim-reset-x-on sim-scan-shift-on
sim-reset-x-on: $(SIM_DIR)/cells.v
	$(call SIM_RUN,scripts/reset_x_tb.sv,$(NETLIST),/dev/stdout)

sim-scan-shift-on: $(SIM_DIR)/cells.v
	$(call SIM_RUN,scripts/scan_shift_tb.sv,$(NETLIST),/dev/stdout,$(call chain_lengths,$(CHAINS)))

# One run of the testbench on a netlist of revision 2:
#   make sim-bench-on NETLIST=.. TEST=freeze_cut
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('design_rev2.json'))['clocks'][0]['period_ns'])")

.PHONY: sim-bench-on
sim-bench-on: $(SIM_DIR)/cells.v
	$(call SIM_RUN,tb/xcc_tb.sv,-DXCC_REV2 --timescale 1ns/1ps $(NETLIST) tb/xcc_ref.sv,/dev/stdout,+test=$(TEST) +period_ns=$(BENCH_PERIOD))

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
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	XCC_ODB=$(CURDIR)/$(RESULTS_DIR)/3_place.odb XCC_NETLIST=$(EQUIV_REAL)/in/net.v XCC_DROP_SCAN_OUT=1 \
	    $(call ORFS_RUN,flow/export.tcl) > /dev/null
	sed -e "s|@LIBERTY_FILES@|[$(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
	touch $@

comma := ,

# ============================================================================
# ECO revision
# ============================================================================

# The ECO reads the base's routed database and builds its own in a work
# folder of its own, one database per step: pins, port buffers and repair,
# reroute of the changed nets and fill. The stock flow's last steps then
# write its final database, netlist, SPEF and GDS.
ECO_DIR         := build/eco
ECO_ORFS_DIR    := $(ECO_DIR)/orfs
ECO_RESULTS_DIR := $(ECO_ORFS_DIR)/results/asap7/xcc/base
ECO_SDC         := constraints/xcc_eco_func.sdc

# The metal-only revision's folders, named here for the hand-off rules
# below, which come ahead of its own section
METAL_DIR         := build/metal
METAL_SYNTH_DIR   := $(METAL_DIR)/synth
METAL_ORFS_DIR    := $(METAL_DIR)/orfs
METAL_RESULTS_DIR := $(METAL_ORFS_DIR)/results/asap7/xcc/base
METAL_CHAINS      := $(METAL_DIR)/scan_chains.txt
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN  := 10

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS_DIR) \
    OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$$(XCC_DONT_USE_CELLS)'

ORFS_ECO_RUN = $(ORFS_ECO) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

ECO_STEP_ENV = XCC_ECO_SDC=$(CURDIR)/$(ECO_SDC) XCC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    XCC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO_RESULTS_DIR)/eco_1_pins.odb: $(FLOW_DIR)/final.def flow/eco_pins.tcl
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS_DIR)
	XCC_BASE_ODB=$(CURDIR)/$(RESULTS_DIR)/6_final.odb XCC_ECO_ODB=$(CURDIR)/$@ \
	    XCC_ECO_NETS=$(CURDIR)/$(ECO_RESULTS_DIR)/eco_1_nets.txt \
	    $(call ORFS_ECO_RUN,flow/eco_pins.tcl) > $(ECO_DIR)/eco_pins.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_pins.log; exit 1; }
	grep -h 'FLW-0951' $(ECO_DIR)/eco_pins.log

$(ECO_RESULTS_DIR)/eco_2_place.odb: $(ECO_RESULTS_DIR)/eco_1_pins.odb flow/eco_place.tcl $(ECO_SDC) \
                                  scripts/spef_without.py
	$(ECO_STEP_ENV) XCC_ECO_IN=$(CURDIR)/$< XCC_ECO_ODB=$(CURDIR)/$@ \
	    XCC_ECO_NETS=$(CURDIR)/$(ECO_RESULTS_DIR)/eco_2_nets.txt \
	    XCC_ECO_SDC_OUT=$(CURDIR)/$(ECO_RESULTS_DIR)/5_route.sdc \
	    XCC_BASE_SPEF=$(CURDIR)/$(FLOW_DIR)/final.spef XCC_ECO_SPEF=$(CURDIR)/$(ECO_RESULTS_DIR)/eco_2_base.spef \
	    XCC_ECO_TOUCHED=$(CURDIR)/$(ECO_RESULTS_DIR)/eco_2_touched.txt \
	    $(call ORFS_ECO_RUN,flow/eco_place.tcl) > $(ECO_DIR)/eco_place.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_place.log; exit 1; }
	grep -h 'FLW-0953\|FLW-0954\|^worst slack\|^tns' $(ECO_DIR)/eco_place.log

$(ECO_RESULTS_DIR)/5_route.odb: $(ECO_RESULTS_DIR)/eco_2_place.odb flow/eco_route.tcl flow/route_overflow.tcl \
                                scripts/check_overflow.py
	XCC_ECO_IN=$(CURDIR)/$< XCC_ECO_ODB=$(CURDIR)/$@ \
	    XCC_ECO_GRT_ODB=$(CURDIR)/$(ECO_RESULTS_DIR)/eco_3_grt.odb \
	    XCC_ECO_NETS="$(CURDIR)/$(ECO_RESULTS_DIR)/eco_1_nets.txt $(CURDIR)/$(ECO_RESULTS_DIR)/eco_2_nets.txt" \
	    $(call ORFS_ECO_RUN,flow/eco_route.tcl) > $(ECO_DIR)/eco_route.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_route.log; exit 1; }
	grep -h 'FLW-0962\|FLW-0963\|GRT-9010\|GRT-9011\|DRT-0199\|Number of violations' $(ECO_DIR)/eco_route.log | tail -5
	python3 scripts/check_overflow.py $(ECO_DIR)/eco_route.log

# The stock flow's fill, final report and GDS merge on the ECO's routed
# database, by their step targets, so that nothing before them is remade.
$(ECO_DIR)/final.def: $(ECO_RESULTS_DIR)/5_route.odb $(FINISH_HOOKS)
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_DIR)/finish.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	$(ORFS_ECO) do-gds >> $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS_DIR)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS_DIR)/6_final.spef $(ECO_DIR)/final.spef
	cp $(ECO_RESULTS_DIR)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS_DIR)/6_final.def $@

# Receive budget of the ECO's constraints, which sign-off holds only to the
# base's limit: make check-eco-budget-on DEF=.. SDC=..
.PHONY: check-eco-budget-on
check-eco-budget-on:
	XCC_DEF=$(abspath $(DEF)) XCC_SDC=$(abspath $(SDC)) $(call ORFS_RUN,scripts/check_eco_budget.tcl)

# ============================================================================
# Size by unit
# ============================================================================

# Cells and flops by unit: make size-by-unit [SIZE_DIR=..] [RTL_FILES=..]
SIZE_DIR ?= build/size/units
.PHONY: size-by-unit
size-by-unit: tools/size_by_unit.tcl $(RTL_FILES) $(FLOW_SDC)
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR)
	$(SYNTH) tools/size_by_unit.tcl $(SIZE_DIR) $(FLOW_SDC) $(RTL_FILES) \
	    > $(SIZE_DIR)/synth.log 2>&1 || { tail -5 $(SIZE_DIR)/synth.log; exit 1; }
	cat $(SIZE_DIR)/units.txt

# ============================================================================
# Hand-off folders of both revisions
# ============================================================================

# Each revision's views go to a folder of their own. The SPEF of each corner
# is the sign-off command's extraction, and the Liberty of that corner is
# written from it. The kit has one set of extraction rules, so the three
# SPEF files hold the same parasitics.
HANDOFF_DIR := build/handoff
BASE_SDC    := constraints/xcc_func.sdc constraints/xcc_shift.sdc constraints/xcc_common.sdc
ECO_SDCS    := constraints/xcc_eco_func.sdc constraints/xcc_eco_shift.sdc $(BASE_SDC)

# A project script in the stock flow's setting, logged in a work folder of
# the hand-off: $(call HANDOFF_RUN,SCRIPT,LOG_NAME)
HANDOFF_RUN = $(ORFS) WORK_HOME=$(CURDIR)/$(HANDOFF_DIR)/work run RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(CURDIR)/$(1)

# $(call handoff_spef,NAME,SIGNOFF_CONFIG)
define handoff_spef
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	signoff run $(2) --only parasitics -j $(THREADS) --out $(HANDOFF_DIR)/signoff_$(1) \
	    > $(HANDOFF_DIR)/logs/$(1)_parasitics.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/$(1)_parasitics.log; exit 1; }
	grep -h '^PASS  parasitics' $(HANDOFF_DIR)/logs/$(1)_parasitics.log
	$(foreach corner,$(VIEW_CORNERS),cp $(HANDOFF_DIR)/signoff_$(1)/parasitics/$(corner).spef $(HANDOFF_DIR)/$(1)/xcc_$(corner).spef;)
endef

# $(call handoff_views,NAME,BUILD_DIR,ODB,FUNC_SDC,SDC_FILES)
define handoff_views
	mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	$(foreach corner,$(VIEW_CORNERS),XCC_VIEW_CORNER=$(corner) XCC_VIEWS=$(CURDIR)/$(HANDOFF_DIR)/$(1) \
	    XCC_VIEW_ODB=$(CURDIR)/$(3) XCC_VIEW_SDC=$(CURDIR)/$(4) \
	    XCC_VIEW_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(1)/xcc_$(corner).spef \
	    $(call HANDOFF_RUN,flow/views.tcl,$(1)_views_$(corner)) > $(HANDOFF_DIR)/logs/$(1)_views_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(1)_views_$(corner).log; exit 1; };)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/xcc.gds
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/xcc.v
	cp $(5) $(HANDOFF_DIR)/$(1)/constraints/
	python3 scripts/pin_file.py $(2)/final.def $(HANDOFF_DIR)/$(1)/xcc_pins.tsv
	cd $(HANDOFF_DIR)/$(1) && sha256sum xcc.gds xcc.lef xcc.v xcc_*.lib xcc_*.spef xcc_pins.tsv constraints/*.sdc > xcc.sha256
endef

$(HANDOFF_DIR)/xcc/xcc_SS.spef: $(FLOW_DIR)/final.def signoff/xcc.toml
	$(call handoff_spef,xcc,signoff/xcc.toml)

$(HANDOFF_DIR)/xcc_eco/xcc_SS.spef: $(ECO_DIR)/final.def signoff/xcc_eco.toml
	$(call handoff_spef,xcc_eco,signoff/xcc_eco.toml)

$(HANDOFF_DIR)/xcc_metal/xcc_SS.spef: $(METAL_DIR)/final.def signoff/xcc_metal.toml
	$(call handoff_spef,xcc_metal,signoff/xcc_metal.toml)

$(HANDOFF_DIR)/xcc/xcc.sha256: $(HANDOFF_DIR)/xcc/xcc_SS.spef flow/views.tcl scripts/pin_file.py $(BASE_SDC)
	$(call handoff_views,xcc,$(FLOW_DIR),$(RESULTS_DIR)/6_final.odb,constraints/xcc_func.sdc,$(BASE_SDC))

$(HANDOFF_DIR)/xcc_eco/xcc.sha256: $(HANDOFF_DIR)/xcc_eco/xcc_SS.spef flow/views.tcl scripts/pin_file.py $(ECO_SDCS)
	$(call handoff_views,xcc_eco,$(ECO_DIR),$(ECO_RESULTS_DIR)/6_final.odb,constraints/xcc_eco_func.sdc,$(ECO_SDCS))

.PHONY: handoff check-handoff check-handoff-timing-on
$(HANDOFF_DIR)/xcc_metal/xcc.sha256: $(HANDOFF_DIR)/xcc_metal/xcc_SS.spef flow/views.tcl scripts/pin_file.py $(ECO_SDCS)
	$(call handoff_views,xcc_metal,$(METAL_DIR),$(METAL_RESULTS_DIR)/6_final.odb,constraints/xcc_eco_func.sdc,$(ECO_SDCS))

handoff: $(HANDOFF_DIR)/xcc/xcc.sha256 $(HANDOFF_DIR)/xcc_eco/xcc.sha256 $(HANDOFF_DIR)/xcc_metal/xcc.sha256

# Read-back: the router reads each LEF, and the timer each Liberty against
# the netlist and SPEF of its corner, on one input and two output paths.
# Every check runs even when one before it fails.
HANDOFF_PORTS         := rx in rx0_req_data[5] dma out dma_mreq_valid tx out tx0_rsp_valid
HANDOFF_CHECK_CORNERS := $(VIEW_CORNERS)

# $(call handoff_timing,NAME,FUNC_SDC), within the read-back's shell
handoff_timing = $(MAKE) -s check-handoff-timing-on HANDOFF=$(HANDOFF_DIR)/$(1) SDC=$(2) \
    READBACK=$(HANDOFF_DIR)/readback/$(1) > $(HANDOFF_DIR)/logs/readback_$(1).log 2>&1 \
    || { echo "MISS  $(1): a timing session failed, see $(HANDOFF_DIR)/logs/readback_$(1).log"; status=1; }

check-handoff: handoff scripts/check_handoff.tcl scripts/check_handoff.py
	rm -rf $(HANDOFF_DIR)/readback
	{ status=0; \
	  $(call handoff_timing,xcc,constraints/xcc_func.sdc); \
	  $(call handoff_timing,xcc_eco,constraints/xcc_eco_func.sdc); \
	  $(call handoff_timing,xcc_metal,constraints/xcc_eco_func.sdc); \
	  echo "== xcc: LEF against $(FLOW_DIR)/final.def"; \
	  python3 scripts/check_handoff.py lef $(FLOW_DIR)/final.def $(HANDOFF_DIR)/readback/xcc/model_SS/lef_pins.txt || status=1; \
	  echo "== xcc_eco: LEF against $(ECO_DIR)/final.def"; \
	  python3 scripts/check_handoff.py lef $(ECO_DIR)/final.def $(HANDOFF_DIR)/readback/xcc_eco/model_SS/lef_pins.txt || status=1; \
	  echo "== xcc_metal: LEF against $(METAL_DIR)/final.def"; \
	  python3 scripts/check_handoff.py lef $(METAL_DIR)/final.def $(HANDOFF_DIR)/readback/xcc_metal/model_SS/lef_pins.txt || status=1; \
	  echo "== xcc: Liberty against the flat netlist"; \
	  python3 scripts/check_handoff.py arcs $(HANDOFF_DIR)/readback/xcc $(HANDOFF_CHECK_CORNERS) || status=1; \
	  echo "== xcc_eco: Liberty against the flat netlist"; \
	  python3 scripts/check_handoff.py arcs $(HANDOFF_DIR)/readback/xcc_eco $(HANDOFF_CHECK_CORNERS) || status=1; \
	  echo "== xcc_metal: Liberty against the flat netlist"; \
	  python3 scripts/check_handoff.py arcs $(HANDOFF_DIR)/readback/xcc_metal $(HANDOFF_CHECK_CORNERS) || status=1; \
	  echo "== pin files, xcc against xcc_eco"; \
	  python3 scripts/check_handoff.py pins $(HANDOFF_DIR)/xcc/xcc_pins.tsv $(HANDOFF_DIR)/xcc_eco/xcc_pins.tsv || status=1; \
	  echo "== pin files, xcc_eco against xcc_metal"; \
	  python3 scripts/check_handoff.py same-pins $(HANDOFF_DIR)/xcc_eco/xcc_pins.tsv $(HANDOFF_DIR)/xcc_metal/xcc_pins.tsv || status=1; \
	  exit $$status; } | tee $(HANDOFF_DIR)/readback.txt

# The timing sessions of one folder, for the read-back and its tests:
#   make check-handoff-timing-on HANDOFF=.. SDC=.. READBACK=.. [HANDOFF_CHECK_CORNERS=SS]
check-handoff-timing-on:
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach side,flat model,XCC_CHECK_SIDE=$(side) XCC_CHECK_CORNER=$(corner) \
	    XCC_CHECK_DIR=$(abspath $(HANDOFF)) XCC_CHECK_SDC=$(SDC) XCC_CHECK_OUT=$(abspath $(READBACK))/$(side)_$(corner) \
	    XCC_CHECK_PORTS='$(HANDOFF_PORTS)' $(call HANDOFF_RUN,scripts/check_handoff.tcl,check_handoff) || exit 1;))

# ============================================================================
# Surviving mutant
# ============================================================================

# Equivalence at the outputs of the RTL with mutant 24 applied, with the
# invariants of tools/mutant/invariants.lec
.PHONY: mutant-proof
mutant-proof:
	tools/mutant/prove.sh build/mutant/proof

# ============================================================================
# Metal-only revision
# ============================================================================

# Revision 2 reaches the chip on the ECO revision's base layers: synthesis of
# the revision-2 RTL for the equivalence check, the patch onto spare cells
# in the ECO's final database, the reroute of the changed nets, and the
# stock flow's final report and GDS merge. Fill and cells stay as they are.

$(METAL_SYNTH_DIR)/xcc.v: tools/synth.tcl $(RTL_FILES) constraints/xcc_common.sdc
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	XCC_SYNTH_DEFINES=XCC_REV2=1 $(SYNTH) --run-record $(METAL_SYNTH_DIR)/run.json tools/synth.tcl \
	    $(METAL_SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(METAL_SYNTH_DIR)/synth.log

ORFS_METAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(METAL_ORFS_DIR) \
    OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS='$$(XCC_DONT_USE_CELLS)'

ORFS_METAL_RUN = $(ORFS_METAL) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

$(METAL_RESULTS_DIR)/metal_1_patch.odb: $(ECO_DIR)/final.def flow/metal_patch.tcl
	rm -rf $(METAL_ORFS_DIR)
	mkdir -p $(METAL_RESULTS_DIR)
	XCC_METAL_IN=$(CURDIR)/$(ECO_RESULTS_DIR)/6_final.odb XCC_METAL_ODB=$(CURDIR)/$@ \
	    XCC_METAL_CHAINS_IN=$(CURDIR)/$(ECO_CHAINS) XCC_METAL_CHAINS=$(CURDIR)/$(METAL_CHAINS) \
	    XCC_METAL_NETS=$(CURDIR)/$(METAL_RESULTS_DIR)/metal_1_nets.txt \
	    $(call ORFS_METAL_RUN,flow/metal_patch.tcl) > $(METAL_DIR)/metal_patch.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/metal_patch.log; exit 1; }
	grep -h 'FLW-0988\|FLW-0990' $(METAL_DIR)/metal_patch.log

# The wired database stands in for the fill step's, which the stock flow's
# last steps read. The stage cuts and keeps the ECO revision's wires and
# routes the new connections alone (flow/metal_wire.tcl), with the router's
# per-net layer range and checks from tools/metal_wire_hooks.tcl.
$(METAL_RESULTS_DIR)/6_1_fill.odb: $(METAL_RESULTS_DIR)/metal_1_patch.odb flow/metal_wire.tcl tools/metal_wire_hooks.tcl \
                                  flow/route_overflow.tcl scripts/check_overflow.py
	XCC_METAL_IN=$(CURDIR)/$< XCC_METAL_ODB=$(CURDIR)/$@ \
	    XCC_METAL_NETS=$(CURDIR)/$(METAL_RESULTS_DIR)/metal_1_nets.txt \
	    XCC_METAL_PATCH=$(CURDIR)/$(METAL_ORFS_DIR)/reports/asap7/xcc/base/metal_patch.txt \
	    XCC_METAL_HOOKS=$(CURDIR)/tools/metal_wire_hooks.tcl \
	    $(call ORFS_METAL_RUN,flow/metal_wire.tcl) > $(METAL_DIR)/metal_wire.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/metal_wire.log; exit 1; }
	cp $(ECO_RESULTS_DIR)/6_final.sdc $(METAL_RESULTS_DIR)/6_1_fill.sdc
	cp $(ECO_RESULTS_DIR)/6_final.sdc $(METAL_RESULTS_DIR)/6_final.sdc
	grep -h 'FLW-099[3456]\|DRT-0199\|DRT-9905' $(METAL_DIR)/metal_wire.log | tail -6
	python3 scripts/check_overflow.py $(METAL_DIR)/metal_wire.log

$(METAL_DIR)/final.def: $(METAL_RESULTS_DIR)/6_1_fill.odb $(FINISH_HOOKS)
	$(ORFS_METAL) do-6_report > $(METAL_DIR)/finish.log 2>&1 \
	    || { tail -30 $(METAL_DIR)/finish.log; exit 1; }
	$(ORFS_METAL) do-gds >> $(METAL_DIR)/finish.log 2>&1 || { tail -30 $(METAL_DIR)/finish.log; exit 1; }
	cp $(METAL_RESULTS_DIR)/6_final.v $(METAL_DIR)/final.v
	cp $(METAL_RESULTS_DIR)/6_final.spef $(METAL_DIR)/final.spef
	cp $(METAL_RESULTS_DIR)/6_final.gds $(METAL_DIR)/final.gds
	cp $(METAL_RESULTS_DIR)/6_final.def $@
