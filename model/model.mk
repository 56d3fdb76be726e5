# ============================================================================
# model.mk : Murphi protocol models of the miss and flush protocol
# ============================================================================
#
# Included by the top Makefile, or run alone from the repository root:
#   make -f model/model.mk model
#   make -f model/model.mk model-faults

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT_S ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16
RUMUR_FLAGS   := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

MODELS        := xcc_msg xcc_pipe xcc_pin xcc_pin_w2
MODEL_FAULTS  := xcc_msg.1 xcc_msg.2 xcc_msg.3 xcc_msg.4 \
                 xcc_pipe.1 xcc_pipe.2 xcc_pipe.3 xcc_pipe.4 xcc_pipe.5 \
                 xcc_pin.1 xcc_pin.2 xcc_pin_w2.1 xcc_pin_w2.2

# Sized copies of xcc_pin. xcc_pin_w4 has the design's four ways and does not
# finish within the limit, so it is not in MODELS.
MODEL_SIZED   := xcc_pin_w2 xcc_pin_w4

.PHONY: model model-faults model-clean model-always
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).c $(MODEL_BUILD)/$(m).bin) \
            $(foreach m,$(MODEL_SIZED),$(MODEL_BUILD)/$(m).m) \
            $(foreach f,$(MODEL_FAULTS),$(addprefix $(MODEL_BUILD)/fault/$(f),.m .c .bin))

# ----------------------------------------------------------------------------
# Clean models: every property must hold
# ----------------------------------------------------------------------------

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

# rumur comes from Debian's packages
$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Sized copy: name, ways, exchange IDs, parking slots
define model_size
$(MODEL_BUILD)/$(1).m: $(MODEL_SRC)/xcc_pin.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WAY_COUNT    : .*;/  WAY_COUNT    : $(2);/' \
	    -e 's/^  XID_COUNT    : .*;/  XID_COUNT    : $(3);/' \
	    -e 's/^  SLOT_COUNT   : .*;/  SLOT_COUNT   : $(4);/' $$< > $$@
	grep -q '^  WAY_COUNT    : $(2);' $$@
endef

$(eval $(call model_size,xcc_pin_w2,2,3,4))
$(eval $(call model_size,xcc_pin_w4,4,5,6))

# A run that times out, crashes or finds an error fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin model-always
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) ./$< > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$*: exit $$rc, $$states, $$((end - start)) s"; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, over $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m 3 -E 'Assertion failed|invariant .* failed|property .* violated|deadlock|read of undefined' $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS" | tee $@

# ----------------------------------------------------------------------------
# Faulted models: each must be caught
# ----------------------------------------------------------------------------

model-faults: $(addprefix $(MODEL_BUILD)/fault/,$(addsuffix .caught,$(MODEL_FAULTS)))

# A sized copy is faulted from its copy in the build folder.
define model_fault
$(MODEL_BUILD)/fault/$(1).$(2).m: $(or $(wildcard $(MODEL_SRC)/$(1).m),$(MODEL_BUILD)/$(1).m)
	@mkdir -p $(MODEL_BUILD)/fault
	sed 's/^  FAULT        : 0;/  FAULT        : $(2);/' $$< > $$@
	grep -q '^  FAULT        : $(2);' $$@
endef

$(foreach f,$(MODEL_FAULTS),$(eval $(call model_fault,$(basename $(f)),$(patsubst .%,%,$(suffix $(f))))))

$(MODEL_BUILD)/fault/%.c: $(MODEL_BUILD)/fault/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/fault/%.caught: $(MODEL_BUILD)/fault/%.bin model-always
	@rm -f $@
	@timeout $(MODEL_LIMIT_S) ./$< > $(MODEL_BUILD)/fault/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, fault not caught within $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$rc -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/fault/$*.log; then \
	  echo "$*: FAIL, fault not caught"; exit 1; \
	fi; \
	what=$$(grep -m 1 -E 'Assertion failed|invariant .* failed|property .* violated|deadlock' $(MODEL_BUILD)/fault/$*.log | sed 's/^[[:space:]]*//'); \
	echo "$*: caught: $$what" | tee $@

model-clean:
	rm -rf $(MODEL_BUILD)
