# ============================================================================
# Makefile          Caliban-DSK build
# ============================================================================

BUILD := build
LANE  := deskew_lane
TOP   := caliban_dsk

include flow/asap7.mk
include tools/tools.mk
include tools/simulation.mk
include scripts/checks.mk
include scripts/simulation_checks.mk

# The open extractor, which the top's ECO rounds and final timing run on a
# DEF of the routed design (flow/lib/extract.tcl), so that vias read as at
# sign-off.
FLOW_EXTRACTOR := openroad -no_splash -no_init -threads $(THREADS) -exit
export FLOW_EXTRACTOR

.PHONY: all synth floorplan place route gds views handoff early check check-floorplan check-floorplan-cases clean-layout

all: gds views handoff

# ----------------------------------------------------------------------------
# RTL file lists
# ----------------------------------------------------------------------------

LANE_DESIGN := designs/$(LANE).json
TOP_DESIGN  := design.json
LANE_FILES  ?= $(BUILD)/$(LANE)/files.f
TOP_FILES   ?= $(BUILD)/$(TOP)/files.f

$(BUILD)/$(LANE)/files.f: $(LANE_DESIGN) scripts/design_files.py
	mkdir -p $(@D)
	python3 scripts/design_files.py $< > $@

$(BUILD)/$(TOP)/files.f: $(TOP_DESIGN) scripts/design_files.py
	mkdir -p $(@D)
	python3 scripts/design_files.py $< > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call synthesis_rule,$(LANE),$(LANE_FILES),))
$(eval $(call synthesis_rule,$(TOP),$(TOP_FILES),$(LANE)))

synth: $(BUILD)/$(LANE)/synth.v $(BUILD)/$(TOP)/synth.v

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

FLOW_LIBRARY := $(wildcard flow/lib/*.tcl) flow/asap7.mk

$(eval $(call layout_rule,$(LANE),floorplan,$(BUILD)/$(LANE)/synth.v constraints/$(LANE).func.sdc))
$(eval $(call layout_rule,$(LANE),scan,$(BUILD)/$(LANE)/floorplan.odb))
$(eval $(call layout_rule,$(LANE),pdn,$(BUILD)/$(LANE)/scan.odb))
$(eval $(call layout_rule,$(LANE),place,$(BUILD)/$(LANE)/pdn.odb))
$(eval $(call layout_rule,$(LANE),cts,$(BUILD)/$(LANE)/place.odb))
$(eval $(call layout_rule,$(LANE),route,$(BUILD)/$(LANE)/cts.odb))
$(eval $(call layout_rule,$(LANE),final,$(BUILD)/$(LANE)/route.odb))
$(eval $(call views_rule,$(LANE),$(BUILD)/$(LANE)/final.odb))

# ----------------------------------------------------------------------------
# Top layout, on the partition's abstract and timing views
# ----------------------------------------------------------------------------

LANE_VIEWS := $(BUILD)/$(LANE)/views
BLOCK_VIEWS_$(TOP) := BLOCK_LEFS=$(LANE_VIEWS)/$(LANE).lef \
                      BLOCK_LIBERTY_SS=$(LANE_VIEWS)/$(LANE)_SS.lib \
                      BLOCK_LIBERTY_TT=$(LANE_VIEWS)/$(LANE)_TT.lib \
                      BLOCK_LIBERTY_FF=$(LANE_VIEWS)/$(LANE)_FF.lib

# Every top stage reads the partition's views, so their content counts
# among each stage's inputs.
LANE_VIEW_FILES := $(LANE_VIEWS)/$(LANE).lef $(LANE_VIEWS)/$(LANE)_SS.lib $(LANE_VIEWS)/$(LANE)_TT.lib $(LANE_VIEWS)/$(LANE)_FF.lib

# The views stage writes its database before the abstract, so the files are
# touched after it: left older, they made every later run check each top
# stage again and merge the top's GDS anew.
$(LANE_VIEW_FILES): $(BUILD)/$(LANE)/views.odb
	touch $@

$(eval $(call layout_rule,$(TOP),floorplan,$(BUILD)/$(TOP)/synth.v constraints/$(TOP).func.sdc $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),scan,$(BUILD)/$(TOP)/floorplan.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),pdn,$(BUILD)/$(TOP)/scan.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),place,$(BUILD)/$(TOP)/pdn.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),cts,$(BUILD)/$(TOP)/place.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),route,$(BUILD)/$(TOP)/cts.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),eco,$(BUILD)/$(TOP)/route.odb $(LANE_VIEW_FILES)))
$(eval $(call layout_rule,$(TOP),final,$(BUILD)/$(TOP)/eco.odb $(LANE_VIEW_FILES)))
$(eval $(call views_rule,$(TOP),$(BUILD)/$(TOP)/final.odb $(LANE_VIEW_FILES)))

# Both levels' views share the abstract and constraint procedures.
$(BUILD)/$(LANE)/views.odb $(BUILD)/$(TOP)/views.odb: flow/abstract.tcl

# ----------------------------------------------------------------------------
# GDS, with the cells' and the partition's layouts merged
# ----------------------------------------------------------------------------

# The SRAM model of the kit has no layout of its own.
gds_merge = klayout -zz -rd design_def=$(1) -rd lefs="$(2)" -rd gds="$(3)" \
    -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(4) -rd out=$(5) -rd empty="fakeram_256x128" \
    -r scripts/gds_merge.py

$(BUILD)/$(LANE)/final.gds: $(BUILD)/$(LANE)/final.odb scripts/gds_merge.py
	$(call gds_merge,$(BUILD)/$(LANE)/final.def,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(LANE),$@)

$(BUILD)/$(TOP)/final.gds: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(LANE)/final.gds scripts/gds_merge.py
	$(call gds_merge,$(BUILD)/$(TOP)/final.def,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_VIEWS)/$(LANE).lef,$(CELL_GDS) $(BUILD)/$(LANE)/final.gds,$(TOP),$@)

# ----------------------------------------------------------------------------
# Bump feed points of the top for the IR-drop run
# ----------------------------------------------------------------------------

# The file is committed, since sign-off reads it, and sign-off compares it
# with the one built here ([[rebuilt]] in its configuration). This rule
# writes both from the top's M9 straps.
$(BUILD)/$(TOP)/power.toml: $(BUILD)/$(TOP)/final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/$(TOP)/final.def $@

power-sources: $(BUILD)/$(TOP)/power.toml
	cp $< signoff/$(TOP).power.toml

# ----------------------------------------------------------------------------
# Hand-off views of each level
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# Every file comes from this build: GDS, abstract, Liberty of each corner,
# routed netlist, the one SPEF (the kit has one set of extraction rules),
# the SDC of each mode and the rule report of the final DEFs. A rule miss
# is handed off as reported, and the manifest gives each level's last
# sign-off verdict.
handoff: $(BUILD)/$(LANE)/final.gds $(BUILD)/$(TOP)/final.gds $(BUILD)/$(LANE)/views.odb $(BUILD)/$(TOP)/views.odb
	rm -rf $(HANDOFF)
	-$(MAKE) --no-print-directory check-rules
	set -e; for block in $(LANE) $(TOP); do \
	    mkdir -p $(HANDOFF)/$$block; \
	    cp $(BUILD)/$$block/final.gds $(HANDOFF)/$$block/$$block.gds; \
	    cp $(BUILD)/$$block/final.v $(HANDOFF)/$$block/$$block.v; \
	    cp $(BUILD)/$$block/final.spef $(HANDOFF)/$$block/$$block.spef; \
	    cp $(BUILD)/$$block/views/$$block.lef $(HANDOFF)/$$block/; \
	    for corner in SS TT FF; do cp $(BUILD)/$$block/views/$${block}_$$corner.lib $(HANDOFF)/$$block/ || exit 1; done; \
	    cp constraints/$$block.func.sdc constraints/$$block.shift.sdc $(HANDOFF)/$$block/; \
	    cp $(CHECK_DIR)/check_rules_$${block}_final.log $(HANDOFF)/$$block/$$block.rules.log; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) $(BUILD) $(LANE) $(TOP)
	grep -E '^(commit|worktree|parasitics|name           |signoff|rules)' $(HANDOFF)/manifest.toml
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/$(LANE)/floorplan.odb $(BUILD)/$(TOP)/floorplan.odb
place:     $(BUILD)/$(LANE)/place.odb $(BUILD)/$(TOP)/place.odb
route:     $(BUILD)/$(LANE)/final.odb $(BUILD)/$(TOP)/final.odb
gds:       $(BUILD)/$(LANE)/final.gds $(BUILD)/$(TOP)/final.gds
views:     $(BUILD)/$(LANE)/views.odb $(BUILD)/$(TOP)/views.odb

lane-%: $(BUILD)/$(LANE)/%.odb ;
top-%:  $(BUILD)/$(TOP)/%.odb ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints and taps of each placed level, before routing
early: $(BUILD)/$(LANE)/place.odb $(BUILD)/$(TOP)/place.odb
	signoff run signoff/$(LANE).toml --early $(BUILD)/$(LANE)/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.def

# Floorplan and scan targets on the placed databases, and on the bad cases
# under tests/cases, each of which must be seen to fail.
CHECK_CASES := $(wildcard tests/cases/check_floorplan_*.tcl)

check: check-floorplan

check-floorplan: $(BUILD)/$(LANE)/place.odb $(BUILD)/$(TOP)/place.odb
	env CHECK_BLOCK=$(LANE) $(ROUTER_RUN) scripts/check_floorplan.tcl
	env CHECK_BLOCK=$(TOP) $(BLOCK_VIEWS_$(TOP)) $(ROUTER_RUN) scripts/check_floorplan.tcl

check-floorplan-cases: $(BUILD)/$(LANE)/place.odb $(BUILD)/$(TOP)/place.odb
	for case in $(CHECK_CASES); do \
	    block=$$(sed -n 's/^# block: *//p' $$case); \
	    log=$(BUILD)/$$block/$$(basename $$case .tcl).log; \
	    if env CHECK_BLOCK=$$block CHECK_EDIT=$$case $(BLOCK_VIEWS_$(TOP)) $(ROUTER_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    elif ! grep -q '^MISS' $$log; then \
	        echo "$$case: the check stopped without a verdict"; tail -5 $$log; exit 1; \
	    else \
	        echo "$$case: failed as it must"; grep '^MISS' $$log; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off of every level, and the project's own checks
# ----------------------------------------------------------------------------

# Rebuilds both levels to GDS, the top's ECO included, signs off the
# partition and then the top, runs every own check and collects the
# hand-off views with the verdicts. All of it runs even when a part fails,
# and the last line counts the failures. SIGNOFF_OPTIONS=--release applies
# the release bars to both levels.
OWN_CHECKS      := check-rules check-targets flat-timing check-scan check-reset-x equivalence check-flow-results check-models
SIGNOFF_OPTIONS ?=

.PHONY: signoff
signoff: gds views $(BUILD)/$(TOP)/power.toml
	failed=""; \
	signoff run signoff/$(LANE).toml -j $(THREADS) $(SIGNOFF_OPTIONS) || failed="$$failed signoff-$(LANE)"; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_OPTIONS) || failed="$$failed signoff-$(TOP)"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-flow model

# The test command: every step runs, and the summary line counts them.
ci:
	bash scripts/ci_steps.sh

ci-flow: place views check-floorplan check-floorplan-cases early

# Protocol models, outside continuous integration
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean-layout:
	rm -f $(BUILD)/$(LANE)/*.odb $(BUILD)/$(TOP)/*.odb

# ----------------------------------------------------------------------------
# Layout pictures for the README and run records
# ----------------------------------------------------------------------------

KIT_LEFS_PICTURE := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

pictures: $(BUILD)/$(LANE)/final.odb $(BUILD)/$(TOP)/final.odb
	mkdir -p runs/pictures
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS_PICTURE)" PICTURE_DEF=$(BUILD)/$(LANE)/final.def \
	    PICTURE_PNG=runs/pictures/$(LANE)_final.png PICTURE_WIDTH=500 openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture_$(LANE).log 2>&1
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS_PICTURE) $(LANE_VIEWS)/$(LANE).lef" PICTURE_DEF=$(BUILD)/$(TOP)/final.def \
	    PICTURE_PNG=runs/pictures/$(TOP)_final.png PICTURE_WIDTH=1000 openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture_$(TOP).log 2>&1

# The supply check of the flow, on a bad input
check-supplies-case: $(BUILD)/$(LANE)/place.odb
	env FLOW_BLOCK=$(LANE) FLOW_HOOKS=$(ROUTER_HOOKS) THREADS=$(THREADS) \
	    $(ROUTER) -log $(BUILD)/$(LANE)/check_supplies_case.log tests/cases/check_supplies_floating.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(LANE)/check_supplies_case.log; exit 1; }
	grep 'failed as it must' $(BUILD)/$(LANE)/check_supplies_case.log

# ----------------------------------------------------------------------------
# Flat timing across the levels, on the placed netlists
# ----------------------------------------------------------------------------

# Both routed levels linked as one, with each level's parasitics, at the slow
# and the fast corner: setup, hold and the spread of clk latency over every
# register of both levels against the 120 ps skew target.
FLAT_SKEW_LIMIT := 120

# It runs in OpenSTA, which keeps the partition instances that read_spef
# -path needs; the router flattens the hierarchy when it links.
flat_timing = env FLAT_CORNER=$(1) FLAT_LIBERTY="$(LIBERTY_$(1)) $(MACRO_LIBERTY)" \
    FLAT_NETLISTS="$(BUILD)/$(LANE)/final.v $(BUILD)/$(TOP)/final.v" \
    FLAT_TOP_SPEF=$(BUILD)/$(TOP)/final.spef FLAT_LANE_SPEF=$(BUILD)/$(LANE)/final.spef \
    FLAT_REPORT=$(BUILD)/flat/timing_$(1)$(3).rpt FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_EDIT=$(2) \
    sta -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat/timing_$(1)$(3).log 2>&1

flat-timing: $(BUILD)/$(LANE)/final.odb $(BUILD)/$(TOP)/final.odb
	mkdir -p $(BUILD)/flat
	status=0; \
	$(call flat_timing,SS,,) || status=1; \
	grep '^flat \|^MISS\|^pass' $(BUILD)/flat/timing_SS.log || { tail -20 $(BUILD)/flat/timing_SS.log; status=1; }; \
	$(call flat_timing,FF,,) || status=1; \
	grep '^flat \|^MISS\|^pass' $(BUILD)/flat/timing_FF.log || { tail -20 $(BUILD)/flat/timing_FF.log; status=1; }; \
	exit $$status

# A clock uncertainty beyond the period must make the check fail.
flat-timing-case: $(BUILD)/$(LANE)/final.odb $(BUILD)/$(TOP)/final.odb
	mkdir -p $(BUILD)/flat
	if $(call flat_timing,SS,tests/cases/flat_timing_uncertainty.tcl,_case); then \
	    echo "flat timing passed a bad input"; exit 1; \
	elif ! grep -q '^MISS flat timing SS: setup' $(BUILD)/flat/timing_SS_case.log; then \
	    echo "flat timing stopped without the expected miss"; tail -20 $(BUILD)/flat/timing_SS_case.log; exit 1; \
	else \
	    grep '^MISS' $(BUILD)/flat/timing_SS_case.log; echo "tests/cases/flat_timing_uncertainty.tcl: failed as it must"; \
	fi

# Router violations and final slack of each level, against the pending list
check-flow-results: $(BUILD)/$(LANE)/final.odb $(BUILD)/$(TOP)/final.odb
	scripts/check_flow_results.sh $(BUILD) signoff/pending $(LANE) $(TOP)

check-flow-results-case:
	if scripts/check_flow_results.sh tests/cases/flow_results_bad tests/cases/flow_results_bad/pending $(LANE); then \
	    echo "flow results check passed a bad input"; exit 1; \
	else \
	    echo "tests/cases/flow_results_bad: failed as it must"; \
	fi

include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Census of the top's repair cells by cause
# ----------------------------------------------------------------------------

# Hold is timed at FF and setup at SS on the final database and its
# extraction. CENSUS_BUILD names the layout read and CENSUS_DIR the tables
# written, so that the census can run on a build it must not write into.
CENSUS_BUILD ?= $(BUILD)
CENSUS_DIR   ?= $(CENSUS_BUILD)/$(TOP)/reports/census
CENSUS_DB    ?= $(CENSUS_BUILD)/$(TOP)/final.odb
CENSUS_SPEF  ?= $(CENSUS_BUILD)/$(TOP)/final.spef
CENSUS_DEF   ?= $(CENSUS_BUILD)/$(TOP)/final.def
CENSUS_POWER ?= $(CENSUS_BUILD)/signoff/$(TOP)/power/instances.tsv

census_tables = python3 scripts/repair_census.py --final-def $(1) \
    $(foreach stage,place cts route eco,--stage-def $(stage)=$(CENSUS_BUILD)/$(TOP)/$(stage).def) \
    $(foreach stage,cts route eco,--log $(stage)=$(CENSUS_BUILD)/$(TOP)/$(stage).log) \
    --timing $(CENSUS_DIR) --power $(2) \
    $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(CENSUS_BUILD)/$(LANE)/views/$(LANE).lef,--lef $(lef)) --out $(3)

.PHONY: census check-census-bad-input

census:
	mkdir -p $(CENSUS_DIR)
	for check in hold setup; do \
	    env FLOW_BLOCK=$(TOP) CENSUS_CHECK=$$check CENSUS_DB=$(CENSUS_DB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_OUT=$(CENSUS_DIR) \
	        $(BLOCK_VIEWS_$(TOP)) $(ROUTER_RUN) scripts/repair_census.tcl > $(CENSUS_DIR)/$$check.log 2>&1 \
	        || { tail -20 $(CENSUS_DIR)/$$check.log; exit 1; }; \
	    grep '^census: ' $(CENSUS_DIR)/$$check.log; \
	done
	$(call census_tables,$(CENSUS_DEF),$(CENSUS_POWER),$(CENSUS_DIR))

# Each bad input must stop the census on its own message, with the paths
# of a finished census run.
CENSUS_CASES := tests/cases/census_stray_hold_buffer tests/cases/census_power_column

check-census-bad-input:
	for case in $(CENSUS_CASES); do \
	    def=$(CENSUS_DEF); power=$(CENSUS_POWER); \
	    if [ -f $$case/final.def ]; then def=$$case/final.def; fi; \
	    if [ -f $$case/instances.tsv ]; then power=$$case/instances.tsv; fi; \
	    log=$(CENSUS_DIR)/$$(basename $$case).log; \
	    if $(call census_tables,$$def,$$power,$(CENSUS_DIR)/$$(basename $$case)) > $$log 2>&1; then \
	        echo "$$case: the census passed a bad input"; exit 1; \
	    elif ! grep -qF "$$(cat $$case/expected)" $$log; then \
	        echo "$$case: the census stopped on another message"; tail -3 $$log; exit 1; \
	    else \
	        echo "$$case: failed as it must"; tail -1 $$log; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Figure tables of a release for the integration notes
# ----------------------------------------------------------------------------

# RELEASE names the release and RELEASE_BUILD the build that signed it off.
# The tables go to doc/release_figures.rst, which the integration notes
# include, and the release's column of the table of changes is kept in
# doc/release_history.csv for the next release. Nothing is written when an
# input is missing or not understood.
RELEASE       ?=
RELEASE_BUILD ?= $(BUILD)

.PHONY: release-figures check-release-figures-case

release-figures:
	@test -n "$(RELEASE)" || { echo "release-figures: name the release, for example RELEASE=1.2"; exit 1; }
	python3 scripts/release_figures.py $(RELEASE_BUILD) --release $(RELEASE) --keep

# The bad case lies over a linked copy of a whole build, so that its one
# defect must stop the script, with the message that the case expects.
RELEASE_FIGURES_CASE := tests/cases/release_figures_no_figures
RELEASE_FIGURES_WORK ?= $(BUILD)/release_figures_case

check-release-figures-case:
	rm -rf $(RELEASE_FIGURES_WORK)
	mkdir -p $(RELEASE_FIGURES_WORK)
	cp -rs $(abspath $(RELEASE_BUILD))/. $(RELEASE_FIGURES_WORK)/build
	cd $(RELEASE_FIGURES_CASE) && find . -type f ! -name expected | while read file; do \
	    rm -f $(abspath $(RELEASE_FIGURES_WORK))/build/$$file; \
	    mkdir -p $$(dirname $(abspath $(RELEASE_FIGURES_WORK))/build/$$file); \
	    cp $$file $(abspath $(RELEASE_FIGURES_WORK))/build/$$file; \
	done
	if python3 scripts/release_figures.py $(RELEASE_FIGURES_WORK)/build --release case \
	        --out $(RELEASE_FIGURES_WORK)/release_figures.rst > $(RELEASE_FIGURES_WORK)/case.log 2>&1; then \
	    echo "$(RELEASE_FIGURES_CASE): the script passed a bad input"; exit 1; \
	elif ! grep -qF "$$(cat $(RELEASE_FIGURES_CASE)/expected)" $(RELEASE_FIGURES_WORK)/case.log; then \
	    echo "$(RELEASE_FIGURES_CASE): the script stopped on another message"; tail -5 $(RELEASE_FIGURES_WORK)/case.log; exit 1; \
	else \
	    echo "$(RELEASE_FIGURES_CASE): failed as it must"; grep -F "$$(cat $(RELEASE_FIGURES_CASE)/expected)" $(RELEASE_FIGURES_WORK)/case.log; \
	fi
