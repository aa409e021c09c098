# ==============================================================================
# Makefile  -  builds, tests and hand-off views of the matrix cluster
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB      := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF      := $(PLATFORM_DIR)/lef

# Standard-cell views of one corner (SS, FF) for a list of flavors (RVT, LVT, SLVT)
kit_libs = $(foreach flavor,$(2),\
             $(wildcard $(KIT_LIB)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz) \
             $(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz) \
             $(wildcard $(KIT_LIB)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz) \
             $(wildcard $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) \
             $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib))

TECH_LEF   := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# The memories have one typical view, which serves every corner.
MEMORIES     := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
MEMORY_LIBS  := $(foreach name,$(MEMORIES),$(KIT_LIB)/$(name).lib)
MEMORY_LEFS  := $(foreach name,$(MEMORIES),$(KIT_LEF)/$(name).lef)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
PACKAGE_RTL := rtl/common/mxu_pkg.sv
COMMON_RTL  := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv)))
TILE_RTL    := $(sort $(wildcard rtl/tile/*.sv))
CLUSTER_RTL := $(sort $(wildcard rtl/cluster/*.sv))

# The clock gate wrapper instantiates a kit cell, whose model the kit has.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage runs again only when the content of its inputs or its settings
# change, not their dates: its stamp holds their hashes and is rewritten only
# when these differ, and the stage's results depend on the stamp alone.
#   $(call stamp,FILES,SETTINGS)   as the recipe of a stamp that depends on FORCE
define stamp
	$(shell mkdir -p $(@D))$(file >$@.new,$(2))
	@sha256sum $(sort $(1)) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Runs a tool with its output in a log, and shows the log's end if it fails.
#   $(call logged,LOG,COMMAND)
logged = ( $(2) ) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# A level.mk names its stages with these. Each stage reads the previous
# database (or the netlist), runs one flow script and keeps NAME.odb and
# NAME.def in build/LEVEL/STAGE/. LAYOUT_ENV_LEVEL and LAYOUT_INPUTS_LEVEL hold
# the level's settings and the files that every stage reads. STAGE_ENV holds
# settings of this stage alone.
#   $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT,EXTRA_INPUTS,STAGE_ENV)
define layout_stage
$(BUILD)/$(1)/$(2)/$(1).odb $(BUILD)/$(1)/$(2)/$(1).def &: $(BUILD)/$(1)/$(2)/inputs.sha256
	@echo "layout $(1) $(2)"
	@$$(call logged,$$(@D)/$(2).log,$$(LAYOUT_ENV_$(1))$(if $(6), $(6)) STAGE=$(2) STAGE_IN=$(4) STAGE_OUT=$$(@D) \
	    $$(RUN_LAYOUT) $(3))

$(BUILD)/$(1)/$(2)/inputs.sha256: $(4) $(3) $(5) $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(call stamp,$(4) $(3) $(5) $$(LAYOUT_INPUTS_$(1)),$$(LAYOUT_ENV_$(1))$(if $(6), $(6)))
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
include flow/mxu_tile/level.mk
include flow/mxu_cluster/level.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
# The model's tests and one short run of the testbench in the simulator, with
# the sources, macro models and bench files that design.json lists. Both fail
# while their files are missing.
design_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); \
    print(" ".join(eval(sys.argv[1], {"d": d})))' '$(1)' 2>/dev/null)

DESIGN_FILES  = $(call design_list,d["files"])
DESIGN_MODELS = $(call design_list,[f for m in d["macros"] for f in m.get("model", [])])
TB_FILES      = $(call design_list,d["bench"]["files"])
TB_INCLUDE    = $(call design_list,d["bench"]["inc"])
TB_TOP        = $(call design_list,[d["bench"]["top"]])
TB_QUICK     := +test=apb +seed=1

.PHONY: test test-model test-checks test-netlist-scripts test-bench test-tile-checks
test: test-model test-checks test-netlist-scripts test-bench test-tile-checks

test-model:
	@test -d model/tests || { echo "test: model/tests is missing"; exit 1; }
	python3 -m pytest -q model/tests

# The project's own checks, each on good and bad inputs
test-checks:
	@test -d scripts/tests || { echo "test: scripts/tests is missing"; exit 1; }
	python3 -m pytest -q scripts/tests

# The layout-side netlist scripts, on good and bad cases of tests/cases/
test-netlist-scripts:
	PLATFORM_DIR=$(PLATFORM_DIR) $(RUN_LAYOUT) scripts/tests/merge_gate_copies_test.tcl

test-bench:
	@test -f design.json || { echo "test: design.json is missing"; exit 1; }
	@test -n "$(TB_TOP)" || { echo "test: design.json names no testbench"; exit 1; }
	@ls $(DESIGN_FILES) $(DESIGN_MODELS) $(TB_FILES) > /dev/null
	@mkdir -p $(BUILD)/test
	$(call RUN_BENCH,$(TB_INCLUDE),$(DESIGN_FILES) $(DESIGN_MODELS) $(TB_FILES),\
	    $(KIT_CELL_MODELS),$(TB_TOP),$(TB_QUICK)) 2>&1 | tee $(BUILD)/test/bench.log
	@tail -n 1 $(BUILD)/test/bench.log | grep -qx 'BENCH PASS'

# The tile alone at four columns after a reset held from its first edge, in
# four states and from random start states, each also after a second reset,
# and each again with the reset stage started asserted and the reset-edge
# count of all three check enables started at each word of TILE_CHECK_MARKS
# (the count's last word among them). Two
# loads two cycles apart must fire the shadow load's overlap assertion in
# every run, and nothing else may fail. The assertion is found by its text,
# since its line moves when the file is edited.
TILE_CHECK_BENCH  := tests/tile_checks/mxu_tile_checks_tb.sv
TILE_CHECK_DIR    := $(BUILD)/test/tile_checks
TILE_CHECK_FILES   = $(COMMON_RTL) $(TILE_RTL) $(DESIGN_MODELS) $(TILE_CHECK_BENCH)
TILE_CHECK_SEEDS  := 1 2 3 4 5 6 7 8
TILE_CHECK_RESETS := 1 2
TILE_CHECK_MARKS  := c3
TILE_CHECK_SOURCE := rtl/tile/mxu_tile_shadow.sv
TILE_CHECK_RULE   := load_request |-> !busy

test-tile-checks:
	@ls $(TILE_CHECK_FILES) > /dev/null
	@mkdir -p $(TILE_CHECK_DIR)
	@line=$$(grep -n -F '$(TILE_CHECK_RULE)' $(TILE_CHECK_SOURCE) | cut -d: -f1 | tr '\n' ' '); \
	if [ $$(echo $$line | wc -w) -ne 1 ]; then \
	    echo "tile checks: '$(TILE_CHECK_RULE)' is not on exactly one line of $(TILE_CHECK_SOURCE)"; exit 1; \
	fi; \
	line=$$(echo $$line); \
	expected='$(call SIM_ASSERT_FAILED,$(TILE_CHECK_SOURCE),'"$$line"')'; \
	failed=0; \
	for mark in start $(TILE_CHECK_MARKS); do \
	for start in four-state $(addprefix random-,$(TILE_CHECK_SEEDS)); do \
	    for resets in $(TILE_CHECK_RESETS); do \
	        if [ $$mark = start ]; then \
	            run="$$start"; args="+resets=$$resets"; \
	        else \
	            run="$$start, counts from $$mark"; args="+resets=$$resets +reset_start=1 +mark_start=$$mark"; \
	        fi; \
	        log=$(TILE_CHECK_DIR)/$$start.mark-$$mark.resets$$resets.log; \
	        status=0; \
	        if [ $$start = four-state ]; then \
	            $(call RUN_BENCH,,$(TILE_CHECK_FILES),$(KIT_CELL_MODELS),mxu_tile_checks_tb,$$args) \
	                > $$log 2>&1 || status=$$?; \
	        else \
	            $(call RUN_BENCH_RANDOM,,$(TILE_CHECK_FILES),$(KIT_CELL_MODELS),mxu_tile_checks_tb,$$args,\
	                mxu_tile,$${start#random-}) > $$log 2>&1 || status=$$?; \
	        fi; \
	        fired=$$(grep -c -E "$$expected" $$log || true); \
	        others=$$(grep -E '$(SIM_ERROR)' $$log | grep -c -v -E "$$expected" || true); \
	        if [ $$status -eq $(SIM_ASSERT_STATUS) ] && [ $$fired -gt 0 ] && [ $$others -eq 0 ] \
	           && grep -q '^TILE CHECKS DONE' $$log; then \
	            echo "tile checks $$run, resets $$resets: pass, load overlap flagged"; \
	        else \
	            echo "tile checks $$run, resets $$resets: FAIL, exit $$status, load overlap flagged $$fired times," \
	                 "$$others other errors, see $$log"; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
# Builds each level to GDS and runs the sign-off command and the project's own
# checks. Both levels and their hand-off views are built first, since the
# sign-off runs compare the committed views with them, and the cluster's
# committed supply sources must match the grid's bumps.
.PHONY: signoff
signoff: tile-views
	$(MAKE) place-cluster groute-cluster route-cluster gds-cluster equiv-tile equiv-cluster equiv-cluster-bad
	$(MAKE) handoff
	$(MAKE) signoff-tile
	$(MAKE) check-sources-cluster check-reset-x check-scan-tile check-scan-cluster
	signoff run signoff/mxu_cluster.toml
	$(MAKE) check-flat-timing check-power-ratio check-ir-sum check-liberty-model

help:
	@echo "make test            model tests and a short testbench run"
	@echo "make test-tile-checks  tile assertions armed by a reset from the first edge"
	@echo "make signoff         every level to GDS, the sign-off command and the own checks"
	@echo "make synth-tile      tile netlist            $(BUILD)/mxu_tile/synth/"
	@echo "make floorplan-tile  outline, grid, taps, scan flops"
	@echo "make place-tile      placement and its timing report"
	@echo "make cts-tile        clock tree, repair at both corners and its report"
	@echo "make route-tile      routes and row fill      $(BUILD)/mxu_tile/final/"
	@echo "make gds-tile        tile GDS                 $(BUILD)/mxu_tile/final/mxu_tile.gds"
	@echo "make report-tile     timing and size of every stage from placement on"
	@echo "make tile-views      tile LEF and Liberty     $(BUILD)/mxu_tile/views/"
	@echo "make early-tile      sign-off checks of constraints and taps on the placement"
	@echo "make signoff-tile    sign-off of the routed tile"
	@echo "make picture-tile    layout pictures          $(BUILD)/mxu_tile/{place,final}/mxu_tile.png"
	@echo "make synth-cluster   top netlist, tiles as black boxes  $(BUILD)/mxu_cluster/synth/"
	@echo "make place-cluster   floorplan, grid, taps, scan, placement and its report"
	@echo "make groute-cluster  trial global route of the placement and its overflow"
	@echo "make cts-cluster     clock trees, tile clock pins, repair at both corners and its report"
	@echo "make route-cluster   global and detailed routes and row fill  $(BUILD)/mxu_cluster/final/"
	@echo "make gds-cluster     cluster GDS with the tiles'  $(BUILD)/mxu_cluster/final/mxu_cluster.gds"
	@echo "make report-cluster  timing and size of every stage from placement on"
	@echo "make sources-cluster / check-sources-cluster   write or check the sign-off supply sources"
	@echo "make early-cluster   sign-off checks of constraints and taps on the placement"
	@echo "make picture-cluster layout picture           $(BUILD)/mxu_cluster/place/mxu_cluster.png"
	@echo "make equiv-tile      placed tile netlist proved equal to the RTL"
	@echo "make equiv-cluster   routed top netlist proved equal to the RTL, by way of the floorplan netlist"
	@echo "make equiv-cluster-bad  the second step on a routed netlist with one output inverted must fail"
	@echo "make check-reset-x   no unknown control output after both resets"
	@echo "make check-scan-tile / check-scan-cluster   shift through every scan chain"
	@echo "make check-flat-timing   cluster and tiles timed flat, both modes, setup SS and hold FF"
	@echo "make check-power-ratio   idle and masked standard-cell power against full load at SS"
	@echo "make check-ir-sum        tile and cluster drop per rail at 1.25 times full load"
	@echo "make trial-flat-timing / trial-power-ratio   the same on the placed cluster, as a trial"
	@echo "make handoff / views / check-liberty-model   hand-off set in $(BUILD)/handoff/, its LEF and Liberty into views/, the cluster's Liberty against flat timing"
