# ============================================================================
# equivalence.mk     Equivalence of the last netlists against the RTL
# ============================================================================

EQUIVALENCE_DIR     ?= $(BUILD)/eq
EQUIVALENCE_SCRIPTS := tools/equivalence
EQUIVALENCE_THREADS := 3
EQUIVALENCE_WALL    := 900
EQUIVALENCE_MEMORY  := 16

# Last netlist of the flow at each level
NETLIST_deskew_lane ?= $(BUILD)/deskew_lane/final.v
NETLIST_caliban_dsk ?= $(BUILD)/caliban_dsk/final.v

# Clocks and black boxes of each level, and the scan controls held at their
# functional values
EQUIVALENCE_CLOCKS_deskew_lane := clk
EQUIVALENCE_CLOCKS_caliban_dsk := clk cfg_clk
EQUIVALENCE_BOXES_caliban_dsk  := deskew_lane
EQUIVALENCE_CONSTANTS          := scan_en 0 test_mode 0

.PHONY: equivalence equivalence-deskew_lane equivalence-caliban_dsk equivalence-cases

equivalence: equivalence-deskew_lane equivalence-caliban_dsk

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

# The reference is the RTL read as written, with the partition as a black box
# at the top. The scan outputs leave both designs. The RTL joins the
# partitions' chains as the layout does, so the partitions' scan pins are
# compared as they stand; the top's own chains are not. eqcheck refuses paths through a symbolic link and inputs
# in its own folder, so it runs in the physical folder with its inputs in in/.

# $(1) target, $(2) block, $(3) netlist, $(4) work folder, $(5) netlist edit,
# $(6) exit code that the target requires
define equivalence_rule
$(1): $(3) $(BUILD)/$(2)/synth.v $(BUILD)/$(2)/files.f
	rm -rf $(4)
	mkdir -p $(4)/in
	$$(SYNTHESIS) ref --top $(2) $$(addprefix --lib ,$$(LIBERTY_SS) $$(MACRO_LIBERTY)) $(addprefix --blackbox ,$(EQUIVALENCE_BOXES_$(2))) \
	    --remove-port scan_out --findings $(4)/in/reference.findings -o $(4)/in/reference.v \
	    $$$$(grep -v '^#' $(BUILD)/$(2)/files.f) > $(4)/reference.log 2>&1 \
	    || { tail -20 $(4)/reference.log; exit 1; }
	cp -rL $(BUILD)/$(2)/stages $(4)/in/stages
	tclsh $(EQUIVALENCE_SCRIPTS)/netlist_copy.tcl -top $(2) -boxes $(4)/in/reference.v.boxes \
	    -remove scan_out $(if $(5),-edit $(5)) $(3) $(4)/in/netlist.v
	tclsh $(EQUIVALENCE_SCRIPTS)/write_job.tcl -top $(2) -libraries "$$(LIBERTY_SS) $$(MACRO_LIBERTY)" \
	    -clocks "$(EQUIVALENCE_CLOCKS_$(2))" -constants "$(EQUIVALENCE_CONSTANTS)" \
	    -threads $(EQUIVALENCE_THREADS) -wall $(EQUIVALENCE_WALL) -memory $(EQUIVALENCE_MEMORY) $(4)/job.yaml
	cd -P $(4) && { $$(EQUIVALENCE) --config job.yaml > checker.out 2>&1; echo $$$$? > exit_code; }
	tclsh $(EQUIVALENCE_SCRIPTS)/summary.tcl $(2) $(4)/report.json || tail -5 $(4)/checker.out
	test "$$$$(cat $(4)/exit_code)" = $(6) \
	    || { echo "$(1): the equivalence checker exited $$$$(cat $(4)/exit_code), where $(6) is required"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

$(eval $(call equivalence_rule,equivalence-deskew_lane,deskew_lane,$(NETLIST_deskew_lane),$(EQUIVALENCE_DIR)/deskew_lane,,0))
$(eval $(call equivalence_rule,equivalence-caliban_dsk,caliban_dsk,$(NETLIST_caliban_dsk),$(EQUIVALENCE_DIR)/caliban_dsk,,0))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case edits the copy of its level's netlist, and the check must then
# find a difference (exit 1). No answer or a refusal does not count.
EQUIVALENCE_CASES := $(wildcard tests/cases/equivalence_*.tcl)
EQUIVALENCE_CASE_TARGETS := $(foreach case,$(EQUIVALENCE_CASES),equivalence-case-$(basename $(notdir $(case))))
equivalence_case_block = $(shell sed -n 's/^# block: *//p' $(1))

$(foreach case,$(EQUIVALENCE_CASES),$(eval $(call equivalence_rule,equivalence-case-$(basename $(notdir $(case))),$(call equivalence_case_block,$(case)),$(NETLIST_$(call equivalence_case_block,$(case))),$(EQUIVALENCE_DIR)/cases/$(basename $(notdir $(case))),$(case),1)))

.PHONY: $(EQUIVALENCE_CASE_TARGETS)

equivalence-cases: $(EQUIVALENCE_CASE_TARGETS)
	@test -n "$(EQUIVALENCE_CASES)" || { echo "equivalence-cases: no bad case under tests/cases"; exit 1; }
	@echo "equivalence-cases: $(words $(EQUIVALENCE_CASES)) bad cases, each found different as it must be"

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------

# Until a level is routed, its placed netlist can stand in as the last one,
# for example NETLIST_deskew_lane=build/eq/netlists/deskew_lane.place.v.
$(EQUIVALENCE_DIR)/netlists/%.place.v: $(BUILD)/%/place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/$*.place.tcl
	$(ROUTER) -log $(@D)/$*.place.log $(@D)/$*.place.tcl > /dev/null 2>&1 || { tail -5 $(@D)/$*.place.log; exit 1; }
