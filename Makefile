# ============================================================================
# Makefile : builds and checks of xcc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: flow

# ============================================================================
# Verification
# ============================================================================
# The testbench and its mutants run under the sign-off command, which builds
# the bench itself. Each run gets its own output folder, because a run
# empties its folder first.

SIGNOFF_DIR := build/signoff

.PHONY: test bench-signoff bench-signoff-rev2 coverage-signoff

test:
	scripts/run_tests.sh

bench-signoff:
	signoff run signoff/xcc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

# Revision 2 of the function, the metal-only revision's
bench-signoff-rev2:
	signoff run signoff/xcc_metal.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench_rev2

coverage-signoff:
	signoff run signoff/xcc.toml --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/coverage

# ============================================================================
# Implementation flow
# ============================================================================
# synthesis, floorplan, scan and placement up to detailed placement, with the
# checks that CI runs on the placed design

FLOW_DIR  := build/flow
RTL_FILES ?= rtl/xcc_pkg.sv $(filter-out rtl/xcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC  := constraints/xcc_common.sdc

include tools/tools.mk
include tools/activity.mk
include model/model.mk

.PHONY: flow synth floorplan place check-floorplan early equiv test-flow-checks test-activity-checks
.PHONY: cts route finish views check-clock-tree check-slvt sim-reset-x sim-scan-shift
.PHONY: own-checks test-own-checks signoff picture

flow: place check-floorplan equiv early test-flow-checks

synth: $(SYNTH_DIR)/xcc.v

floorplan: $(FLOW_DIR)/floorplan.def

place: $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.checked

check-floorplan: $(FLOW_DIR)/floorplan.checked

equiv: $(FLOW_DIR)/equiv.pass

early: $(FLOW_DIR)/placed.def
	signoff run signoff/xcc.toml --early $(FLOW_DIR)/placed.def --out $(FLOW_DIR)/early

test-flow-checks: $(FLOW_DIR)/placed.def
	tests/flow_checks.sh $(FLOW_DIR)

# The register activity script on hand-written dumps with known counts
test-activity-checks:
	tests/activity_checks.sh

# ============================================================================
# Routed design and sign-off
# ============================================================================
# clock tree, hold repair, routing, fill and GDS, the hand-off views, the
# project's own checks of the targets that sign-off does not measure, and
# the whole sign-off run

cts: $(FLOW_DIR)/cts.done

route: $(FLOW_DIR)/routed.def

finish: $(FLOW_DIR)/final.def

views: $(FLOW_DIR)/views/xcc.lef

check-clock-tree: $(FLOW_DIR)/clock_tree.checked

check-slvt: $(FLOW_DIR)/final.def scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl $(FLOW_DIR)/final.v

sim-reset-x: $(FLOW_DIR)/reset_x.pass

sim-scan-shift: $(FLOW_DIR)/scan_shift.pass

own-checks: check-floorplan check-clock-tree check-slvt sim-reset-x sim-scan-shift

# The picture of the README: a placement view of the final DEF
picture: $(FLOW_DIR)/final.def flow/picture.py
	python3 flow/picture.py $< doc/xcc_layout.png > $(FLOW_DIR)/picture.log 2>&1

test-own-checks: $(FLOW_DIR)/final.def
	tests/own_checks.sh $(FLOW_DIR)

# ============================================================================
# ECO revision
# ============================================================================
# the ECO's routed database from the base's, its own checks of what sign-off
# does not measure, and the fail tests of those checks

ECO_CHAINS := $(FLOW_DIR)/orfs/reports/asap7/xcc/base/scan_chains.txt

.PHONY: eco check-eco check-eco-budget check-eco-clock-tree check-eco-slvt
.PHONY: sim-eco-reset-x sim-eco-scan-shift eco-checks test-eco-checks

eco: $(ECO_DIR)/final.def

check-eco: $(ECO_DIR)/final.def scripts/check_eco.py
	python3 scripts/check_eco.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def signoff/xcc_eco.toml

check-eco-budget: $(ECO_DIR)/final.def scripts/check_eco_budget.tcl
	for sdc in constraints/xcc_eco_func.sdc constraints/xcc_eco_shift.sdc; do \
	    $(MAKE) -s check-eco-budget-on DEF=$(ECO_DIR)/final.def SDC=$$sdc > $(ECO_DIR)/budget.log 2>&1; \
	    grep '^check_eco_budget' $(ECO_DIR)/budget.log | tail -3; \
	    grep -q '^check_eco_budget: passed' $(ECO_DIR)/budget.log || exit 1; \
	done

check-eco-clock-tree: $(ECO_DIR)/final.def scripts/clock_tree.tcl
	for corner in $(CLOCK_CORNERS); do \
	    $(MAKE) -s check-clock-tree-on DEF=$(ECO_DIR)/final.def CORNER=$$corner > $(ECO_DIR)/clock_tree_$$corner.log 2>&1; \
	    grep -E '^(ok|MISS)' $(ECO_DIR)/clock_tree_$$corner.log; \
	    grep -q '^clock_tree: passed' $(ECO_DIR)/clock_tree_$$corner.log || exit 1; \
	done

check-eco-slvt: $(ECO_DIR)/final.def scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl $(ECO_DIR)/final.v

sim-eco-reset-x: $(ECO_DIR)/final.def
	$(MAKE) -s sim-reset-x-on NETLIST=$(ECO_DIR)/final.v > $(ECO_DIR)/reset_x.log 2>&1 \
	    || { grep -E 'reset_x|rror' $(ECO_DIR)/reset_x.log | head -20; exit 1; }
	grep 'reset_x:' $(ECO_DIR)/reset_x.log

sim-eco-scan-shift: $(ECO_DIR)/final.def
	$(MAKE) -s sim-scan-shift-on NETLIST=$(ECO_DIR)/final.v CHAINS=$(ECO_CHAINS) > $(ECO_DIR)/scan_shift.log 2>&1 \
	    || { grep -E 'scan_shift|rror' $(ECO_DIR)/scan_shift.log | head -20; exit 1; }
	grep 'scan_shift:' $(ECO_DIR)/scan_shift.log

eco-checks: check-eco check-eco-budget check-eco-clock-tree check-eco-slvt sim-eco-reset-x sim-eco-scan-shift

test-eco-checks: $(ECO_DIR)/final.def
	tests/eco_checks.sh $(FLOW_DIR) $(ECO_DIR)

# ============================================================================
# Metal-only revision
# ============================================================================
# revision 2 on the ECO revision's base layers, its own checks of what
# sign-off does not measure, and the fail tests of those checks

METAL_LAYERS := M2,M3,M4,V1,V2,V3

.PHONY: metal synth-rev2 check-metal-gds check-metal-clock-tree check-metal-slvt sim-metal-reset-x
.PHONY: sim-metal-scan-shift metal-checks test-gds-checks

metal: $(METAL_DIR)/final.def

synth-rev2: $(METAL_SYNTH_DIR)/xcc.v

# The GDS for the foundry differs from the ECO revision's only on the layers
# of the change.
check-metal-gds: $(METAL_DIR)/final.def scripts/gds_xor.py
	python3 scripts/gds_xor.py $(ECO_DIR)/final.gds $(METAL_DIR)/final.gds --layers $(METAL_LAYERS) \
	    --report $(METAL_DIR)/gds_xor.txt

check-metal-clock-tree: $(METAL_DIR)/final.def scripts/clock_tree.tcl
	for corner in $(CLOCK_CORNERS); do \
	    $(MAKE) -s check-clock-tree-on DEF=$(METAL_DIR)/final.def CORNER=$$corner > $(METAL_DIR)/clock_tree_$$corner.log 2>&1; \
	    grep -E '^(ok|MISS)' $(METAL_DIR)/clock_tree_$$corner.log; \
	    grep -q '^clock_tree: passed' $(METAL_DIR)/clock_tree_$$corner.log || exit 1; \
	done

check-metal-slvt: $(METAL_DIR)/final.def scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl $(METAL_DIR)/final.v

sim-metal-reset-x: $(METAL_DIR)/final.def
	$(MAKE) -s sim-reset-x-on NETLIST=$(METAL_DIR)/final.v > $(METAL_DIR)/reset_x.log 2>&1 \
	    || { grep -E 'reset_x|rror' $(METAL_DIR)/reset_x.log | head -20; exit 1; }
	grep 'reset_x:' $(METAL_DIR)/reset_x.log

sim-metal-scan-shift: $(METAL_DIR)/final.def
	$(MAKE) -s sim-scan-shift-on NETLIST=$(METAL_DIR)/final.v CHAINS=$(METAL_CHAINS) > $(METAL_DIR)/scan_shift.log 2>&1 \
	    || { grep -E 'scan_shift|rror' $(METAL_DIR)/scan_shift.log | head -20; exit 1; }
	grep 'scan_shift:' $(METAL_DIR)/scan_shift.log

metal-checks: check-metal-gds check-metal-clock-tree check-metal-slvt sim-metal-reset-x sim-metal-scan-shift

test-gds-checks:
	tests/gds_checks.sh build/gds_checks

# ============================================================================
# Sign-off
# ============================================================================
# The three revisions, each by one whole run of the sign-off command with
# --record, SIGNOFF_JOBS at a time on SIGNOFF_CORES cores each, and then the
# own checks of each. Three side by side rose to 46.7 of the machine's 47 GB
# in their first eight minutes and the base's run was killed for memory
# (run 040), so two run together and the third follows. The command writes its figures to runs/signoff.csv under a file
# lock, so the runs may end together. Every step runs even when one before
# it fails, and any failure fails the target. Each run's lines go to
# build/signoff/NAME.log and are printed when it ends.

SIGNOFF_CORES := 7
SIGNOFF_JOBS  := 2
REVISIONS     := xcc xcc_eco xcc_metal

.PHONY: signoff-runs $(addprefix signoff-,$(REVISIONS))

signoff: $(FLOW_DIR)/final.def views $(ECO_DIR)/final.def $(METAL_DIR)/final.def $(METAL_SYNTH_DIR)/xcc.v
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory -k metal-checks || status=1; \
	exit $$status

signoff-runs: $(addprefix signoff-,$(REVISIONS))

$(addprefix signoff-,$(REVISIONS)): signoff-%:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml --record -j $(SIGNOFF_CORES) > $(SIGNOFF_DIR)/$*.log 2>&1; \
	status=$$?; cat $(SIGNOFF_DIR)/$*.log; exit $$status

# The release runs, after make signoff has recorded the figures that they
# compare with, SIGNOFF_JOBS at a time as above
.PHONY: release release-runs $(addprefix release-,$(REVISIONS))

release:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) release-runs

release-runs: $(addprefix release-,$(REVISIONS))

$(addprefix release-,$(REVISIONS)): release-%:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$*_release \
	    > $(SIGNOFF_DIR)/$*_release.log 2>&1; \
	status=$$?; cat $(SIGNOFF_DIR)/$*_release.log; exit $$status

# The read-backs of the hand-off views fail on planted faults
.PHONY: test-handoff-checks
test-handoff-checks: handoff
	tests/handoff_checks.sh $(HANDOFF_DIR) $(FLOW_DIR)/final.def

# Wiring of the metal revision against the ECO revision's, layer by layer,
# and the stub left above each cut, for the run record: make metal-wiring
CELL_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: metal-wiring
metal-wiring: $(METAL_DIR)/final.def scripts/metal_wiring.py scripts/metal_stubs.py
	python3 scripts/metal_wiring.py $(ECO_DIR)/final.def $(METAL_DIR)/final.def \
	    $(METAL_RESULTS_DIR)/metal_1_nets.txt --above M4 --report $(METAL_DIR)/wiring.txt > /dev/null
	head -8 $(METAL_DIR)/wiring.txt
	python3 scripts/metal_stubs.py $(METAL_DIR)/final.def $(METAL_ORFS_DIR)/reports/asap7/xcc/base/metal_wire.txt \
	    $(foreach vt,R L SL,--lef $(CELL_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --report $(METAL_DIR)/stubs.txt > /dev/null
	tail -1 $(METAL_DIR)/stubs.txt

# ============================================================================
# SLVT cells by stage
# ============================================================================
# For the run record: the cells of each threshold in every stage database,
# the worst setup path at SS through each SLVT cell of one stage, and their
# leakage at TT against LVT and RVT. SLVT_BUILD names the flow folder of
# another build, such as a clone of an older release beside this one, and
# SLVT_NAMES a list of cells in place of the stage's SLVT cells.
#   make slvt-stages slvt-paths slvt-leakage [SLVT_BUILD=..] [SLVT_STAGE=..] [SLVT_NAMES=..]

SLVT_BUILD   ?= $(FLOW_DIR)
SLVT_STAGE   ?= 6_final
SLVT_RESULTS  = $(abspath $(SLVT_BUILD))/orfs/results/asap7/xcc/base
SLVT_DIR      = $(abspath $(SLVT_BUILD))/slvt
SLVT_STAGES  := 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_route 6_final

.PHONY: slvt-stages slvt-paths slvt-leakage
slvt-stages: scripts/vt_census.tcl
	mkdir -p $(SLVT_DIR)
	for stage in $(SLVT_STAGES); do \
	    XCC_ODB=$(SLVT_RESULTS)/$$stage.odb XCC_LIST=$(SLVT_DIR)/$$stage.tsv \
	    $(call ORFS_RUN,scripts/vt_census.tcl) > $(SLVT_DIR)/census_$$stage.log 2>&1 \
	    || { tail -5 $(SLVT_DIR)/census_$$stage.log; exit 1; }; \
	    grep '^census' $(SLVT_DIR)/census_$$stage.log; \
	done | tee $(SLVT_DIR)/stages.txt

# Only the final database has extracted wires, and a stage ahead of the
# clock tree is timed with ideal clocks.
slvt-paths: scripts/slvt_paths.tcl scripts/slvt_units.py
	mkdir -p $(SLVT_DIR)
	XCC_ODB=$(SLVT_RESULTS)/$(SLVT_STAGE).odb XCC_SDC=$(CURDIR)/constraints/xcc_func.sdc \
	    XCC_OUT=$(SLVT_DIR)/paths_$(SLVT_STAGE).tsv \
	    $(if $(filter 6_final,$(SLVT_STAGE)),XCC_SPEF=$(SLVT_RESULTS)/6_final.spef) \
	    $(if $(filter 1_% 2_% 3_%,$(SLVT_STAGE)),XCC_IDEAL_CLOCKS=1) \
	    $(if $(SLVT_NAMES),XCC_NAMES=$(abspath $(SLVT_NAMES))) \
	    $(call ORFS_RUN,scripts/slvt_paths.tcl) > $(SLVT_DIR)/paths_$(SLVT_STAGE).log 2>&1 \
	    || { tail -20 $(SLVT_DIR)/paths_$(SLVT_STAGE).log; exit 1; }
	python3 scripts/slvt_units.py $(SLVT_DIR)/paths_$(SLVT_STAGE).tsv

slvt-leakage: scripts/vt_leakage.py scripts/leakage_tt.tcl
	mkdir -p $(SLVT_DIR)
	python3 scripts/vt_leakage.py $(ASAP7_LIB_DIR) $(SLVT_RESULTS)/6_final.v $(SLVT_NAMES)
	XCC_ODB=$(SLVT_RESULTS)/6_final.odb XCC_SDC=$(CURDIR)/constraints/xcc_func.sdc \
	    $(call ORFS_RUN,scripts/leakage_tt.tcl) > $(SLVT_DIR)/power_tt.log 2>&1 \
	    || { tail -20 $(SLVT_DIR)/power_tt.log; exit 1; }
	grep -A9 '^Group' $(SLVT_DIR)/power_tt.log

# Worst paths through the metal revision's spare cells at SS and FF, for the
# run record: make metal-paths (SDC=.. for another mode)
.PHONY: metal-paths
metal-paths: $(METAL_DIR)/final.def scripts/metal_paths.tcl
	for corner in SS FF; do \
	    XCC_CORNER=$$corner XCC_ODB=$(CURDIR)/$(METAL_RESULTS_DIR)/6_final.odb \
	    XCC_SDC=$(CURDIR)/$(or $(SDC),constraints/xcc_eco_func.sdc) XCC_SPEF=$(CURDIR)/$(METAL_DIR)/final.spef \
	    $(call ORFS_RUN,scripts/metal_paths.tcl) > $(METAL_DIR)/paths_$$corner.log 2>&1 || exit 1; \
	    sed -n '/^metal_paths:/,$$p' $(METAL_DIR)/paths_$$corner.log > $(METAL_DIR)/paths_$$corner.txt; \
	done
