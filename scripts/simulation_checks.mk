# ============================================================================
# simulation_checks.mk   Scan shift and reset checks in gate simulation
# ============================================================================

SIM_WORK := $(BUILD)/scan

.PHONY: check-scan check-scan-cases check-reset-x check-reset-x-cases

# ----------------------------------------------------------------------------
# Netlists, chain reports and models
# ----------------------------------------------------------------------------

# The stitched netlist of a level is the flow's final netlist once it
# exists, and until then one written from the placed database.
STITCHED_NETLIST_$(LANE) ?= $(or $(wildcard $(BUILD)/$(LANE)/final.v),$(SIM_WORK)/$(LANE)/place.v)
STITCHED_NETLIST_$(TOP)  ?= $(or $(wildcard $(BUILD)/$(TOP)/final.v),$(SIM_WORK)/$(TOP)/place.v)
CHAIN_REPORT_$(LANE)     ?= $(BUILD)/$(LANE)/place.log
CHAIN_REPORT_$(TOP)      ?= $(BUILD)/$(TOP)/place.log

SIM_CELLS  := $(SIM_WORK)/cells.v
SIM_MODELS := tb/scan/fakeram_256x128.sv $(SIM_CELLS)

$(SIM_CELLS): scripts/sim_cells.py
	mkdir -p $(@D)
	python3 scripts/sim_cells.py --platform $(PLATFORM_DIR) --out $@

$(SIM_WORK)/%/place.v: $(BUILD)/%/place.odb scripts/sim_netlist.tcl
	mkdir -p $(@D)
	env NETLIST_BLOCK=$* NETLIST_DATABASE=$< NETLIST_OUT=$@ \
	    $(ROUTER_RUN) scripts/sim_netlist.tcl > $(@D)/place_netlist.log 2>&1 \
	    || { tail -20 $(@D)/place_netlist.log; exit 1; }

# Bad case $(1) on block $(2): writes the edited netlist $(3) from $(4), a
# stage database (.odb) or a netlist.
define edited_netlist
	mkdir -p $$(dirname $(3)); \
	if [ "$(2)" = "$(TOP)" ]; then views="$(BLOCK_VIEWS_$(TOP))"; else views=""; fi; \
	case "$(4)" in *.odb) source_netlist="NETLIST_DATABASE=$(4)" ;; *) source_netlist="NETLIST_VERILOG=$(4)" ;; esac; \
	env NETLIST_BLOCK=$(2) $$source_netlist NETLIST_EDIT=$(1) NETLIST_OUT=$(3) $$views \
	    $(ROUTER_RUN) scripts/sim_netlist.tcl > $(3).log 2>&1 \
	    || { echo "$(1): the edit did not apply"; tail -10 $(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_SHIFT = python3 scripts/scan_shift.py run --simulate '$(SIMULATE_GATES)' \
             --bench tb/scan/scan_shift_tb.sv --models $(SIM_MODELS)
SCAN_SHIFT_TOP = --define SCAN_TOP --report $(CHAIN_REPORT_$(TOP)) --partition-report $(CHAIN_REPORT_$(LANE))

check-scan: $(SIM_CELLS) $(STITCHED_NETLIST_$(LANE)) $(STITCHED_NETLIST_$(TOP))
	status=0; \
	$(SCAN_SHIFT) --label $(LANE) --work $(SIM_WORK)/shift_$(LANE) --report $(CHAIN_REPORT_$(LANE)) \
	    --netlists $(STITCHED_NETLIST_$(LANE)) || status=1; \
	$(SCAN_SHIFT) --label $(TOP) --work $(SIM_WORK)/shift_$(TOP) $(SCAN_SHIFT_TOP) \
	    --netlists $(STITCHED_NETLIST_$(LANE)) $(STITCHED_NETLIST_$(TOP)) || status=1; \
	exit $$status

# Each case edits the placed database of its block, and the check must
# reach a verdict and miss.
SCAN_CASES := $(wildcard tests/cases/scan_*.tcl)

check-scan-cases: $(SIM_CELLS) $(SIM_WORK)/$(LANE)/place.v $(SIM_WORK)/$(TOP)/place.v
	[ -n "$(SCAN_CASES)" ] || { echo "check-scan-cases: no bad cases under tests/cases"; exit 1; }
	for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    block=$$(sed -n 's/^# block: *//p' $$case); \
	    work=$(SIM_WORK)/cases/$$name; \
	    $(call edited_netlist,$$case,$$block,$$work/$$block.v,$(BUILD)/$$block/place.odb); \
	    if [ "$$block" = "$(TOP)" ]; then \
	        level="$(SCAN_SHIFT_TOP) --netlists $(SIM_WORK)/$(LANE)/place.v $$work/$$block.v"; \
	    else \
	        level="--report $(CHAIN_REPORT_$(LANE)) --netlists $$work/$$block.v"; \
	    fi; \
	    if $(SCAN_SHIFT) --label $$name --work $$work $$level > $$work/check.log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    elif ! grep -q '^MISS' $$work/check.log; then \
	        echo "$$case: the check stopped without a verdict"; tail -5 $$work/check.log; exit 1; \
	    else \
	        echo "$$case: failed as it must"; grep '^MISS' $$work/check.log; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

RESET_X = python3 scripts/reset_x.py --simulate '$(SIMULATE_GATES)' \
          --bench tb/scan/reset_x_tb.sv --models $(SIM_MODELS)

check-reset-x: $(SIM_CELLS) $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v \
               $(STITCHED_NETLIST_$(LANE)) $(STITCHED_NETLIST_$(TOP))
	status=0; \
	$(RESET_X) --label "$(LANE) synthesized" --work $(SIM_WORK)/reset_$(LANE)_synth \
	    --netlists $(BUILD)/$(LANE)/synth.v || status=1; \
	$(RESET_X) --label "$(TOP) synthesized" --work $(SIM_WORK)/reset_$(TOP)_synth --define SCAN_TOP \
	    --netlists $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v || status=1; \
	$(RESET_X) --label "$(LANE) stitched" --work $(SIM_WORK)/reset_$(LANE)_stitched \
	    --netlists $(STITCHED_NETLIST_$(LANE)) || status=1; \
	$(RESET_X) --label "$(TOP) stitched" --work $(SIM_WORK)/reset_$(TOP)_stitched --define SCAN_TOP \
	    --netlists $(STITCHED_NETLIST_$(LANE)) $(STITCHED_NETLIST_$(TOP)) || status=1; \
	exit $$status

# Each case edits the synthesized netlist of its block. The simulation ends
# with 1 on a miss and 2 when it reached no verdict.
RESET_X_CASES := $(wildcard tests/cases/reset_x_*.tcl)

check-reset-x-cases: $(SIM_CELLS) $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v
	[ -n "$(RESET_X_CASES)" ] || { echo "check-reset-x-cases: no bad cases under tests/cases"; exit 1; }
	for case in $(RESET_X_CASES); do \
	    name=$$(basename $$case .tcl); \
	    block=$$(sed -n 's/^# block: *//p' $$case); \
	    work=$(SIM_WORK)/cases/$$name; \
	    $(call edited_netlist,$$case,$$block,$$work/$$block.v,$(BUILD)/$$block/synth.v); \
	    if [ "$$block" = "$(TOP)" ]; then \
	        level="--define SCAN_TOP --netlists $(BUILD)/$(LANE)/synth.v $$work/$$block.v"; \
	    else \
	        level="--netlists $$work/$$block.v"; \
	    fi; \
	    $(RESET_X) --label $$name --work $$work $$level > $$work/check.log 2>&1; \
	    case $$? in \
	        0) echo "$$case: the check passed a bad input"; exit 1 ;; \
	        1) echo "$$case: failed as it must"; grep '^MISS' $$work/check.log ;; \
	        *) echo "$$case: the check stopped without a verdict"; tail -5 $$work/check.log; exit 1 ;; \
	    esac; \
	done
