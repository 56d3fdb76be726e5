# ============================================================================
# activity.mk : register activity of the workload, RTL and netlist
# ============================================================================

# SIM, SIM_DIR, SRAM_MODELS and CELL_MODELS come from tools.mk
ACTIVITY_DIR     := build/activity
ACTIVITY_THREADS := 4

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

ACTIVITY_RTL       := $(call design_list,["files"])
ACTIVITY_BENCH     := $(call design_list,["bench"]["files"])
ACTIVITY_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

# The RTL instantiates the kit's clock gate, which the RTL run takes from
# the kit's model of its sequential cells.
ACTIVITY_GATE_MODEL = $(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS))

# A synthesized netlist names the registers of the RTL run. Synthesis keeps
# every register under its RTL name, so any netlist of the same RTL serves.
REGISTERS ?= $(SYNTH_DIR)/xcc.v

# The bench's measured hit phase is the HIT_WINDOW cycles (8192) up to the
# cycle of its "hit phase" line. Without that line the whole run after
# reset is taken.
ACTIVITY_HIT_WINDOW := 8192

# $(call activity_report,NAME,NETLIST): window, analysis and tables
activity_report = \
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/$(1).log || { tail -20 $(ACTIVITY_DIR)/$(1).log; exit 1; }; \
	end=$$(sed -n 's/^\[workload\] cycle \([0-9]*\): hit phase.*/\1/p' $(ACTIVITY_DIR)/$(1).log); \
	window=$${end:+--edges $$((end - $(ACTIVITY_HIT_WINDOW) + 1)):$$end}; \
	python3 scripts/register_activity.py $(ACTIVITY_DIR)/$(1).vcd --netlist $(2) \
	    --out $(ACTIVITY_DIR)/$(1) $$window | tee $(ACTIVITY_DIR)/$(1).txt

.PHONY: activity-rtl activity-netlist

activity-rtl: $(REGISTERS)
	mkdir -p $(ACTIVITY_DIR)
	$(SIM) sim --threads $(ACTIVITY_THREADS) --top xcc_tb --seed 1 --timescale $(ACTIVITY_TIMESCALE) \
	    -v $(ACTIVITY_GATE_MODEL) $(SRAM_MODELS) $(ACTIVITY_RTL) $(ACTIVITY_BENCH) +test=workload \
	    -vcd $(ACTIVITY_DIR)/rtl.vcd > $(ACTIVITY_DIR)/rtl.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/rtl.log; exit 1; }
	$(call activity_report,rtl,$(REGISTERS))

# The bench ties scan_en and scan_in low, so the netlist needs no hold of its own.
activity-netlist: $(SIM_DIR)/cells.v
	test -n "$(NETLIST)" || { echo "usage: make activity-netlist NETLIST=path"; exit 1; }
	mkdir -p $(ACTIVITY_DIR)
	$(SIM) sim -nospecify --threads $(ACTIVITY_THREADS) --top xcc_tb --seed 1 --timescale $(ACTIVITY_TIMESCALE) \
	    $(SIM_DIR)/cells.v $(SRAM_MODELS) $(NETLIST) $(ACTIVITY_BENCH) +test=workload \
	    -vcd $(ACTIVITY_DIR)/netlist.vcd > $(ACTIVITY_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ACTIVITY_DIR)/netlist.log; exit 1; }
	$(call activity_report,netlist,$(NETLIST))
