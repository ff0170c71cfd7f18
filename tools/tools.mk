# ============================================================================
# tools.mk          Tool commands and the rules that call them
# ============================================================================

THREADS ?= 8

SYNTHESIS   := gatesyn
ROUTER      := laypnr -exit -no_splash -threads $(THREADS)
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
ROUTER_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) block, $(2) file list, $(3) black boxes
define synthesis_rule
$(BUILD)/$(1)/synth.v: $(2) $(SYNTH_SCRIPT) constraints/$(1).func.sdc $$(shell cat $(2) 2>/dev/null)
	mkdir -p $(BUILD)/$(1)
	rm -rf $(BUILD)/$(1)/stages
	env DESIGN_TOP=$(1) DESIGN_FILE_LIST=$(2) DESIGN_SDC=constraints/$(1).func.sdc \
	    SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/synth SYNTH_STAGES=$(BUILD)/$(1)/stages SYNTH_BLACKBOXES="$(3)" \
	    SYNTH_LIBERTY="$$(LIBERTY_SS)" SYNTH_MACRO_LIBERTY="$$(MACRO_LIBERTY)" SYNTH_DONT_USE="$$(DONT_USE)" \
	    THREADS=$(THREADS) $(SYNTHESIS) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs has changed, so
# that a checkout with new file dates keeps the databases that still hold.
# The stages that route also read the hook for clock nets off their layers.
# $(1) block, $(2) stage, $(3) inputs
define layout_rule
$(BUILD)/$(1)/$(2).odb: flow/$(1)/$(2).tcl $(3) $(FLOW_LIBRARY) $(ROUTER_HOOKS)/setup.tcl $(wildcard $(ROUTER_HOOKS)/$(2).tcl) $(if $(filter route eco,$(2)),$(ROUTER_HOOKS)/clock_strays.tcl)
	mkdir -p $(BUILD)/$(1)
	scripts/same_inputs.sh check $$@ $$^ || { \
	    env FLOW_BLOCK=$(1) FLOW_HOOKS=$(ROUTER_HOOKS) THREADS=$(THREADS) $(BLOCK_VIEWS_$(1)) \
	        $(ROUTER) -log $(BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	    scripts/same_inputs.sh record $$@ $$^; }
	grep -h '^stage summary\|^outline\|^scan: [0-9]\|^reserved\|^padding\|^straps\|GRT-9011\|^Total  \|^cut \|^router violations' $(BUILD)/$(1)/$(2).log || true
endef

# $(1) block, $(2) input database; one run per corner, slow corner last
define views_rule
$(BUILD)/$(1)/views.odb: flow/$(1)/views.tcl $(2) $(FLOW_LIBRARY)
	scripts/same_inputs.sh check $$@ $$^ || { \
	    for corner in FF TT SS; do \
	        env FLOW_BLOCK=$(1) VIEW_CORNER=$$$$corner THREADS=$(THREADS) $(BLOCK_VIEWS_$(1)) \
	            $(ROUTER) -log $(BUILD)/$(1)/views_$$$$corner.log flow/$(1)/views.tcl > /dev/null 2>&1 \
	            || { tail -30 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	    done; \
	    scripts/same_inputs.sh record $$@ $$^; }
endef

# ----------------------------------------------------------------------------
# Scripts run in the router
# ----------------------------------------------------------------------------

ROUTER_RUN = env THREADS=$(THREADS) $(ROUTER)

# A script of the flow by hand: make run-script SCRIPT=file BLOCK=name
run-script:
	env FLOW_BLOCK=$(BLOCK) FLOW_HOOKS=$(ROUTER_HOOKS) $(BLOCK_VIEWS_$(BLOCK)) $(ROUTER_RUN) $(SCRIPT)
