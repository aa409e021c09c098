# ==============================================================================
# checks.mk  -  four-state reset check and scan shift simulation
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
