# ==============================================================================
# checks.mk  -  reset, scan, flat timing, power ratio and drop checks
# ==============================================================================

CHECKS_DIR := $(BUILD)/checks2

# ------------------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------------------
# The cluster RTL from an unknown start, with both resets at their minimum
# lengths in each order. Every run must end in XCHECK PASS.
XCHECK_DIR    := $(CHECKS_DIR)/reset_x
XCHECK_BENCH  := tests/xcheck/mxu_xcheck_tb.sv
XCHECK_ORDERS := together core_first apb_first

.PHONY: check-reset-x
check-reset-x:
	@test -f design.json || { echo "check-reset-x: design.json is missing"; exit 1; }
	@ls $(DESIGN_FILES) $(DESIGN_MODELS) $(XCHECK_BENCH) $(KIT_CELL_MODELS) > /dev/null
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for order in $(XCHECK_ORDERS); do \
	    log=$(XCHECK_DIR)/$$order.log; \
	    if $(call RUN_CHECK_SIM,,$(DESIGN_FILES) $(DESIGN_MODELS) $(XCHECK_BENCH),$(KIT_CELL_MODELS),\
	           mxu_xcheck_tb,+order=$$order) > $$log 2>&1 && tail -n 1 $$log | grep -qx 'XCHECK PASS'; then \
	        echo "reset-x $$order: pass ($$(grep -m1 '^judged' $$log))"; \
	    else \
	        tail -n 25 $$log; echo "reset-x $$order: FAIL, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# Each level's netlist is written from its placed database. The cluster's
# tiles are simulated with the netlist of the routed tile, from which their
# views come.
SCAN_DIR             := $(CHECKS_DIR)/scan
SCAN_SCRIPT          := scripts/scan_shift.py
SCAN_BENCH           := tests/scan/scan_shift_tb.sv
SCAN_NETLIST_TCL     := scripts/write_netlist.tcl
SCAN_CELL_MODELS     := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_HOLDS           := --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold apb_rst_n=1

SCAN_TILE_DB         ?= $(TILE_PLACED)
SCAN_CLUSTER_DB      ?= $(CLUSTER_PLACED)
SCAN_BLOCK_DB        ?= $(TILE_FINAL)
SCAN_TILE_NETLIST    ?= $(SCAN_DIR)/tile/mxu_tile.v
SCAN_CLUSTER_NETLIST ?= $(SCAN_DIR)/cluster/mxu_cluster.v
SCAN_BLOCK_NETLIST   ?= $(SCAN_DIR)/cluster/mxu_tile.v
SCAN_TILE_REPORT     ?= $(TILE_DIR)/stitch/chains.txt
SCAN_CLUSTER_REPORT  ?= $(CLUSTER_DIR)/stitch/chains.txt

# $(call write_netlist,DATABASE)
write_netlist = $(call logged,$(@D)/$(notdir $(@:.v=.log)),NETLIST_DB=$(1) NETLIST_OUT=$@ \
                $(RUN_LAYOUT) $(SCAN_NETLIST_TCL))

$(SCAN_DIR)/tile/mxu_tile.v: $(SCAN_TILE_DB) $(SCAN_NETLIST_TCL)
	@mkdir -p $(@D)
	@$(call write_netlist,$(SCAN_TILE_DB))

$(SCAN_DIR)/cluster/mxu_cluster.v: $(SCAN_CLUSTER_DB) $(SCAN_NETLIST_TCL)
	@mkdir -p $(@D)
	@$(call write_netlist,$(SCAN_CLUSTER_DB))

$(SCAN_DIR)/cluster/mxu_tile.v: $(SCAN_BLOCK_DB) $(SCAN_NETLIST_TCL)
	@mkdir -p $(@D)
	@$(call write_netlist,$(SCAN_BLOCK_DB))

# $(call scan_shift,WORK,TOP,CHAINS,NETLISTS,STITCH_REPORT,CLOCKS)
define scan_shift
	@ls $(SCAN_SCRIPT) $(SCAN_BENCH) $(DESIGN_MODELS) > /dev/null
	@mkdir -p $(1)
	python3 $(SCAN_SCRIPT) --top $(2) --chains $(3) $(addprefix --netlist ,$(4)) \
	    --stitch-report $(5) $(addprefix --clock ,$(6)) $(SCAN_HOLDS) \
	    --cell-models $(SCAN_CELL_MODELS) --models $(DESIGN_MODELS) --work $(1) \
	    --simulate "$(call RUN_CHECK_SIM,$(1),$(4) $(1)/cells.v $(DESIGN_MODELS) $(SCAN_BENCH),\
	                $(SCAN_CELL_MODELS),scan_shift_tb,)"
endef

.PHONY: check-scan-tile check-scan-cluster

check-scan-tile: $(SCAN_TILE_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/tile,mxu_tile,8,$(SCAN_TILE_NETLIST),$(SCAN_TILE_REPORT),clk)

check-scan-cluster: $(SCAN_CLUSTER_NETLIST) $(SCAN_BLOCK_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/cluster,mxu_cluster,9,$(SCAN_CLUSTER_NETLIST) $(SCAN_BLOCK_NETLIST),\
	    $(SCAN_CLUSTER_REPORT),clk apb_clk)

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------
# The cluster's netlist is linked with the tile's, every tile instance gets
# the tile's own parasitics and the top its own, and each mode is timed for
# setup at SS and hold at FF. FLAT_STAGE=place times the placed cluster as a
# trial: its wires are estimated and its clocks ideal, since it has no tree.
FLAT_STAGE ?= final
FLAT_WORK   = $(CHECKS_DIR)/flat/$(FLAT_STAGE)

# The databases are named by their absolute paths, which no layout rule
# makes, so that a check reads them as they stand and never rebuilds a level.
FLAT_CLUSTER_DB ?= $(abspath $(CLUSTER_DIR)/$(FLAT_STAGE)/mxu_cluster.odb)
FLAT_TILE_DB    ?= $(abspath $(TILE_FINAL))

FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF
FLAT_BLOCKS     := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5
FLAT_FLAVORS    := RVT LVT SLVT
FLAT_LIBS_SS     = $(call kit_libs,SS,$(FLAT_FLAVORS)) $(MEMORY_LIBS)
FLAT_LIBS_FF     = $(call kit_libs,FF,$(FLAT_FLAVORS)) $(MEMORY_LIBS)

# The kit has one set of extraction rules, which serves both corners.
FLAT_RULES_SS := $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_RULES_FF := $(PLATFORM_DIR)/rcx_patterns.rules

ifeq ($(FLAT_STAGE),final)
FLAT_CLUSTER_WIRES := extract
FLAT_CLOCKS        := propagated
FLAT_WIRES         := extracted
FLAT_TRIAL         :=
else
FLAT_CLUSTER_WIRES := estimate
FLAT_CLOCKS        := ideal
FLAT_WIRES         := cluster estimated from the $(FLAT_STAGE) database
FLAT_TRIAL         := $(FLAT_STAGE) cluster, its wires estimated and its clocks ideal
endif

FLAT_NETLISTS := $(FLAT_WORK)/mxu_cluster.v $(FLAT_WORK)/mxu_tile.v
FLAT_SPEFS    := $(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/mxu_cluster.$(corner).spef \
                                                  $(FLAT_WORK)/mxu_tile.$(corner).spef)
FLAT_INPUTS   := $(FLAT_NETLISTS) $(FLAT_SPEFS) scripts/flat_load.tcl

# $(call flat_env,CORNERS)
flat_env = FLAT_CORNERS="$(1)" FLAT_BLOCKS="$(FLAT_BLOCKS)" FLAT_TOP=mxu_cluster FLAT_NETLISTS="$(FLAT_NETLISTS)" \
    LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_WIRES="$(FLAT_WIRES)" \
    $(foreach corner,$(1),FLAT_LIBS_$(corner)="$(FLAT_LIBS_$(corner))" \
        FLAT_SPEF_$(corner)=$(FLAT_WORK)/mxu_cluster.$(corner).spef \
        FLAT_BLOCK_SPEF_$(corner)=$(FLAT_WORK)/mxu_tile.$(corner).spef)

# $(call write_spef,DATABASE,SOURCE,CORNER)
write_spef = $(call logged,$(@:.spef=.log),SPEF_DB=$(1) SPEF_SOURCE=$(2) SPEF_RULES=$(FLAT_RULES_$(3)) \
             SPEF_LIBS="$(FLAT_LIBS_$(3))" SPEF_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(RUN_LAYOUT) scripts/write_spef.tcl)

$(FLAT_WORK)/mxu_tile.v: $(FLAT_TILE_DB) $(SCAN_NETLIST_TCL)
	@mkdir -p $(@D)
	@$(call write_netlist,$(FLAT_TILE_DB))

$(FLAT_WORK)/mxu_cluster.v: $(FLAT_CLUSTER_DB) $(SCAN_NETLIST_TCL)
	@mkdir -p $(@D)
	@$(call write_netlist,$(FLAT_CLUSTER_DB))

$(FLAT_WORK)/mxu_tile.%.spef: $(FLAT_TILE_DB) scripts/write_spef.tcl
	@mkdir -p $(@D)
	@$(call write_spef,$(FLAT_TILE_DB),extract,$*)

$(FLAT_WORK)/mxu_cluster.%.spef: $(FLAT_CLUSTER_DB) scripts/write_spef.tcl
	@mkdir -p $(@D)
	@$(call write_spef,$(FLAT_CLUSTER_DB),$(FLAT_CLUSTER_WIRES),$*)

$(FLAT_WORK)/%/summary.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/mxu_cluster.%.sdc
	@echo "flat timing $*"
	@mkdir -p $(@D)
	@$(call logged,$(@D)/timing.log,$(call flat_env,$(FLAT_CORNERS)) FLAT_MODE=$* \
	    FLAT_SDC=constraints/mxu_cluster.$*.sdc FLAT_SETUP_CORNER=SS FLAT_HOLD_CORNER=FF FLAT_OUT=$(@D) \
	    $(RUN_LAYOUT) scripts/flat_timing.tcl)

.PHONY: check-flat-timing trial-flat-timing
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_WORK)/$(mode)/summary.txt)
	python3 scripts/check_flat_timing.py $^ --modes $(FLAT_MODES) | tee $(FLAT_WORK)/flat_timing.txt

trial-flat-timing:
	$(MAKE) check-flat-timing FLAT_STAGE=place

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------
# The testbench's full-load, idle and masked runs on the routed netlists of
# both levels, each with its activity over the window that it prints, and
# power at SS with the same parasitics as flat timing.
POWER_WORK    = $(CHECKS_DIR)/power/$(FLAT_STAGE)
POWER_TESTS  := workload idle masked
POWER_BENCH  := tests/power/power_window_tb.sv
POWER_SCOPE  := power_window_tb.bench.dut
POWER_CELLS   = $(POWER_WORK)/cells.v
POWER_FILES   = $(PACKAGE_RTL) $(DESIGN_MODELS) $(FLAT_NETLISTS) $(POWER_CELLS) $(TB_FILES) $(POWER_BENCH)
POWER_SIM     = $(call RUN_ACTIVITY_SIM,$(TB_INCLUDE),$(POWER_FILES),$(SCAN_CELL_MODELS),power_window_tb,mxu_cluster)

# The windows and activity are kept once made, since each costs minutes of
# simulation.
.SECONDARY: $(foreach test,$(POWER_TESTS),$(POWER_WORK)/$(test).window)

$(POWER_CELLS): $(FLAT_NETLISTS) scripts/power_activity.py
	@mkdir -p $(@D)
	python3 scripts/power_activity.py --cells $@ $(addprefix --netlist ,$(FLAT_NETLISTS)) \
	    --cell-models $(SCAN_CELL_MODELS) --models $(DESIGN_MODELS)

$(POWER_WORK)/%.window: $(POWER_CELLS) $(POWER_BENCH) $(TB_FILES) scripts/power_activity.py
	@echo "activity $*"
	@ls $(POWER_FILES) > /dev/null
	python3 scripts/power_activity.py --test $* --simulate "$(POWER_SIM)" --activity "$(ACTIVITY_OPTIONS)" \
	    --scope $(POWER_SCOPE) --design mxu_cluster $(addprefix --netlist ,$(FLAT_NETLISTS)) --work $(@D)

$(POWER_WORK)/%.power.json: $(POWER_WORK)/%.window $(FLAT_INPUTS) scripts/flat_power.tcl $(CLUSTER_FUNC_SDC)
	@echo "power $*"
	@$(call logged,$(@D)/$*.power.log,$(call flat_env,SS) POWER_TEST=$* POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	    POWER_SAIF=$(@D)/$*.pins.saif FLAT_SDC=$(CLUSTER_FUNC_SDC) FLAT_OUT=$(@D) $(RUN_LAYOUT) scripts/flat_power.tcl)

.PHONY: check-power-ratio trial-power-ratio
check-power-ratio: $(foreach test,$(POWER_TESTS),$(POWER_WORK)/$(test).power.json)
	python3 scripts/check_power_ratio.py $(POWER_WORK) --full workload --limit idle=15 masked=62 \
	    $(if $(FLAT_TRIAL),--trial "$(FLAT_TRIAL)") | tee $(POWER_WORK)/power_ratio.txt

trial-power-ratio:
	$(MAKE) check-power-ratio FLAT_STAGE=place

# ------------------------------------------------------------------------------
# Static drop of both levels
# ------------------------------------------------------------------------------
# Each level's drop per rail comes from its own sign-off report at the
# full-load workload. The two are added and scaled to 1.25 times that power.
IR_TILE_REPORT    ?= $(BUILD)/signoff/mxu_tile/report.json
IR_CLUSTER_REPORT ?= $(BUILD)/signoff/mxu_cluster/report.json

.PHONY: check-ir-sum
check-ir-sum:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_ir_sum.py $(IR_TILE_REPORT) $(IR_CLUSTER_REPORT) --rails VDD VSS \
	    --scale 1.25 --limit 3.0 | tee $(CHECKS_DIR)/ir_sum.txt
