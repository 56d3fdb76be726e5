# ============================================================================
# Makefile : builds and checks of xcc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: flow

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
