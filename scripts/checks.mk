# ============================================================================
# checks.mk         Rule report and target checks on the layouts
# ============================================================================

RULES_STAGE   ?= final
TARGETS_STAGE ?= final

CHECK_DIR     = $(BUILD)/checks
PARTITION_LEF = $(BUILD)/$(LANE)/views/$(LANE).lef

# The SLVT cells are read too, so that a layout that uses them can be
# judged.
SLVT_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

RULES_CASES   := $(wildcard tests/cases/check_rules_*.tcl)
TARGETS_CASES := $(wildcard tests/cases/check_targets_*.tcl)

.PHONY: check-rules check-targets check-rules-cases check-targets-cases

# ----------------------------------------------------------------------------
# Inputs of each level, $(1) the stage
# ----------------------------------------------------------------------------

# The rule check reads each level's abstract, the one that the hand-off
# carries.
partition_inputs = CHECK_LEVEL=partition CHECK_LEFS=$(SLVT_LEFS) CHECK_DEF=$(BUILD)/$(LANE)/$(1).def \
                   CHECK_ABSTRACT=$(BUILD)/$(LANE)/views/$(LANE).lef
top_inputs       = CHECK_LEVEL=top CHECK_LEFS=$(SLVT_LEFS) CHECK_DEF=$(BUILD)/$(TOP)/$(1).def \
                   CHECK_PARTITION_DEF=$(BUILD)/$(LANE)/$(1).def CHECK_PARTITION_LEF=$(PARTITION_LEF) \
                   CHECK_ABSTRACT=$(BUILD)/$(TOP)/views/$(TOP).lef

check-rules check-rules-cases:     private CHECK_SCRIPT = check_rules
check-rules check-rules-cases:     private CHECK_STAGE  = $(RULES_STAGE)
check-rules-cases:                 private CHECK_CASES  = $(RULES_CASES)
check-targets check-targets-cases: private CHECK_SCRIPT = check_targets
check-targets check-targets-cases: private CHECK_STAGE  = $(TARGETS_STAGE)
check-targets-cases:               private CHECK_CASES  = $(TARGETS_CASES)
check-rules check-targets check-rules-cases check-targets-cases: private THREADS = 2

# ----------------------------------------------------------------------------
# Checks on both levels
# ----------------------------------------------------------------------------

# Both levels run even when the first misses, so that the report is whole.
check-rules check-targets:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for block in $(LANE) $(TOP); do \
	    log=$(CHECK_DIR)/$(CHECK_SCRIPT)_$${block}_$(CHECK_STAGE).log; \
	    if [ $$block = $(TOP) ]; then inputs="$(call top_inputs,$(CHECK_STAGE))"; \
	    else inputs="$(call partition_inputs,$(CHECK_STAGE))"; fi; \
	    env $$inputs $(ROUTER_RUN) scripts/$(CHECK_SCRIPT).tcl > $$log 2>&1 || status=1; \
	    grep -E '^(pass|MISS|note) ' $$log; \
	    grep '^$(CHECK_SCRIPT) ' $$log || { echo "$(CHECK_SCRIPT) $$block stopped without a verdict:"; tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases, each of which must fail on the miss that it names
# ----------------------------------------------------------------------------

check-rules-cases check-targets-cases:
	@mkdir -p $(CHECK_DIR)
	@if [ -z "$(CHECK_CASES)" ]; then echo "no bad cases for $(CHECK_SCRIPT)"; exit 1; fi
	@for case in $(CHECK_CASES); do \
	    block=$$(sed -n 's/^# block: *//p' $$case); \
	    expect=$$(sed -n 's/^# expect: *//p' $$case); \
	    log=$(CHECK_DIR)/$$(basename $$case .tcl).log; \
	    if [ $$block = $(TOP) ]; then inputs="$(call top_inputs,$(CHECK_STAGE))"; \
	    elif [ $$block = $(LANE) ]; then inputs="$(call partition_inputs,$(CHECK_STAGE))"; \
	    else echo "$$case: no block named"; exit 1; fi; \
	    if [ -z "$$expect" ]; then echo "$$case: no expected miss named"; exit 1; fi; \
	    if env $$inputs CHECK_EDIT=$$case $(ROUTER_RUN) scripts/$(CHECK_SCRIPT).tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    elif ! grep -q "^MISS  $$expect " $$log; then \
	        echo "$$case: the check failed without a miss of $$expect"; grep '^MISS' $$log; tail -5 $$log; exit 1; \
	    else \
	        echo "$$case: failed as it must"; grep "^MISS  $$expect " $$log; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Top timing models against the routed top
# ----------------------------------------------------------------------------

# Each corner's Liberty model of the top is compared with the routed top
# timed with its parasitics: setup and hold at the member and configuration
# inputs, clock to output at the slice and configuration outputs, within 2%
# or 2 ps. The routed top is timed once a corner (layout step), the model
# in a session of its own (model step). $(1) corner, $(2) bad case, $(3)
# report suffix.
MODELS_DIR   = $(BUILD)/models
MODELS_CASES := $(wildcard tests/cases/check_models_*.tcl)

check_models = env MODELS_CORNER=$(1) MODELS_LIBERTY="$(LIBERTY_$(1)) $(MACRO_LIBERTY)" \
    MODELS_PARTITION_LIB=$(BUILD)/$(LANE)/views/$(LANE)_$(1).lib \
    MODELS_NETLIST=$(BUILD)/$(TOP)/final.v MODELS_SPEF=$(BUILD)/$(TOP)/final.spef \
    MODELS_SDC=$(BUILD)/$(TOP)/views.sdc MODELS_MODEL=$(BUILD)/$(TOP)/views/$(TOP)_$(1).lib \
    MODELS_TABLE=$(MODELS_DIR)/layout_$(1).txt MODELS_WRAPPER=$(MODELS_DIR)/wrapper_$(1).v \
    MODELS_REPORT=$(MODELS_DIR)/models_$(1)$(3).rpt MODELS_EDIT=$(2)

.PHONY: check-models check-models-cases

$(MODELS_DIR)/layout_%.txt: $(BUILD)/$(TOP)/views.odb scripts/check_models.tcl
	mkdir -p $(MODELS_DIR)
	$(call check_models,$*,,) MODELS_STEP=layout sta -no_splash -exit scripts/check_models.tcl \
	    > $(MODELS_DIR)/layout_$*.log 2>&1 || { tail -20 $(MODELS_DIR)/layout_$*.log; exit 1; }
	grep '^check_models' $(MODELS_DIR)/layout_$*.log

check-models: $(MODELS_DIR)/layout_SS.txt $(MODELS_DIR)/layout_FF.txt
	@status=0; \
	$(call check_models,SS,,) MODELS_STEP=model sta -no_splash -exit scripts/check_models.tcl > $(MODELS_DIR)/models_SS.log 2>&1 || status=1; \
	grep -E '^(pass|MISS) ' $(MODELS_DIR)/models_SS.log || { tail -20 $(MODELS_DIR)/models_SS.log; status=1; }; \
	grep -A6 '^group ' $(MODELS_DIR)/models_SS.log; \
	$(call check_models,FF,,) MODELS_STEP=model sta -no_splash -exit scripts/check_models.tcl > $(MODELS_DIR)/models_FF.log 2>&1 || status=1; \
	grep -E '^(pass|MISS) ' $(MODELS_DIR)/models_FF.log || { tail -20 $(MODELS_DIR)/models_FF.log; status=1; }; \
	grep -A6 '^group ' $(MODELS_DIR)/models_FF.log; \
	exit $$status

# Each bad case edits the slow model and must fail on the miss that it names.
check-models-cases: $(MODELS_DIR)/layout_SS.txt
	@if [ -z "$(MODELS_CASES)" ]; then echo "no bad cases for check_models"; exit 1; fi
	@for case in $(MODELS_CASES); do \
	    expect=$$(sed -n 's/^# expect: *//p' $$case); \
	    name=$$(basename $$case .tcl); \
	    log=$(MODELS_DIR)/$$name.log; \
	    if [ -z "$$expect" ]; then echo "$$case: no expected miss named"; exit 1; fi; \
	    if $(call check_models,SS,$$case,_$$name) MODELS_STEP=model sta -no_splash -exit scripts/check_models.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    elif ! grep -qF "MISS  models SS: $$expect" $$log; then \
	        echo "$$case: the check failed without a miss of $$expect"; tail -10 $$log; exit 1; \
	    else \
	        echo "$$case: failed as it must"; grep '^MISS' $$log; \
	    fi; \
	done
