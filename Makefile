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

.PHONY: test bench-signoff coverage-signoff

test:
	scripts/run_tests.sh

bench-signoff:
	signoff run signoff/xcc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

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
include model/model.mk

.PHONY: flow synth floorplan place check-floorplan early equiv test-flow-checks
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

# The picture of the README, drawn off screen from the final DEF
picture: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XCC_DEF=$(CURDIR)/$< XCC_PICTURE=$(CURDIR)/doc/xcc_layout.png \
	    openroad -gui -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

test-own-checks: $(FLOW_DIR)/final.def
	tests/own_checks.sh $(FLOW_DIR)

# Every own check runs even when sign-off fails, and either failure fails
# the target.
signoff: $(FLOW_DIR)/final.def views
	status=0; \
	signoff run signoff/xcc.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
