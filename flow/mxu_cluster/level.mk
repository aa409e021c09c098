# ==============================================================================
# level.mk  -  cluster level: synthesis, floorplan and placement
# ==============================================================================

CLUSTER_DIR       := $(BUILD)/mxu_cluster
CLUSTER_FLOW      := flow/mxu_cluster
CLUSTER_FUNC_SDC  := constraints/mxu_cluster.func.sdc
CLUSTER_SHIFT_SDC := constraints/mxu_cluster.shift.sdc

# The tiles come in as the views that the tile level writes.
CLUSTER_TILE_LEF ?= $(TILE_DIR)/views/mxu_tile.lef
CLUSTER_TILE_LIB ?= $(TILE_DIR)/views/mxu_tile.SS.lib

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# As in the tile, synthesis maps to RVT and LVT and placement repair may also
# take SLVT. The reset synchronizers need the kit's asynchronous flop, so it
# stays allowed here; scan flops replace the plain ones after the floorplan.
CLUSTER_SYNTH_FLAVORS := RVT LVT
CLUSTER_PLACE_FLAVORS := RVT LVT SLVT
CLUSTER_BARRED        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICGx*DC*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The tile is a black box with its slow view.
CLUSTER_SYNTH_RTL := $(COMMON_RTL) $(CLUSTER_RTL) rtl/tile/mxu_tile.sv
CLUSTER_SYNTH_ENV := THREADS=$(THREADS) SYNTH_TOP=mxu_cluster \
    SYNTH_RTL="$(CLUSTER_SYNTH_RTL)" SYNTH_BLACKBOXES=mxu_tile \
    SYNTH_LIBS="$(call kit_libs,SS,$(CLUSTER_SYNTH_FLAVORS)) $(CLUSTER_TILE_LIB)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF)" \
    SYNTH_DONT_USE="$(CLUSTER_BARRED) SDF*" \
    SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
    SYNTH_SDC=$(CLUSTER_FUNC_SDC) SYNTH_SDC_DIR=$(dir $(SDC_HELPER))
CLUSTER_SYNTH_INPUTS := $(CLUSTER_SYNTH_RTL) $(CLUSTER_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) \
    $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LEF)

$(CLUSTER_DIR)/synth/mxu_cluster.v: $(CLUSTER_DIR)/synth/inputs.sha256
	@echo "synthesis mxu_cluster"
	@test -f rtl/cluster/mxu_cluster.sv || { echo "synth-cluster: rtl/cluster/mxu_cluster.sv is missing"; exit 1; }
	@$(call logged,$(@D)/synth.log,$(CLUSTER_SYNTH_ENV) SYNTH_OUT=$(@D) $(call RUN_SYNTH,$(@D)))
	@$(call SYNTH_NOTE,$(@D)/synth.log)

$(CLUSTER_DIR)/synth/inputs.sha256: $(CLUSTER_SYNTH_INPUTS) FORCE
	$(call stamp,$(CLUSTER_SYNTH_INPUTS),$(CLUSTER_SYNTH_ENV))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Taps come before the grid, so that the grid's connections reach them, and
# stitching follows global placement, so that the chains go by location.
LAYOUT_ENV_mxu_cluster := DESIGN=mxu_cluster PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    LIB_FILES="$(call kit_libs,SS,$(CLUSTER_PLACE_FLAVORS)) $(CLUSTER_TILE_LIB)" \
    LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF)" \
    SDC_FUNC=$(CLUSTER_FUNC_SDC) DONT_USE="$(CLUSTER_BARRED)" \
    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.60
LAYOUT_INPUTS_mxu_cluster := $(CLUSTER_FLOW)/load.tcl $(LAYOUT_HOOKS) $(CLUSTER_FUNC_SDC) $(SDC_HELPER) \
    $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LEF)

$(eval $(call layout_stage,mxu_cluster,floorplan,$(CLUSTER_FLOW)/floorplan.tcl,$(CLUSTER_DIR)/synth/mxu_cluster.v))
$(eval $(call layout_stage,mxu_cluster,taps,$(CLUSTER_FLOW)/taps.tcl,$(CLUSTER_DIR)/floorplan/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,grid,$(CLUSTER_FLOW)/grid.tcl,$(CLUSTER_DIR)/taps/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,scan,$(CLUSTER_FLOW)/scan_swap.tcl,$(CLUSTER_DIR)/grid/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,gplace,$(CLUSTER_FLOW)/global_place.tcl,$(CLUSTER_DIR)/scan/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,stitch,$(CLUSTER_FLOW)/scan_stitch.tcl,$(CLUSTER_DIR)/gplace/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,repair,$(CLUSTER_FLOW)/repair.tcl,$(CLUSTER_DIR)/stitch/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,place,$(CLUSTER_FLOW)/detail_place.tcl,$(CLUSTER_DIR)/repair/mxu_cluster.odb))

# Trial global route of the placement, until the clock tree stage exists
$(eval $(call layout_stage,mxu_cluster,groute,$(CLUSTER_FLOW)/global_route.tcl,$(CLUSTER_DIR)/place/mxu_cluster.odb))

# Placed timing, broadcast hops and size at the slow corner
CLUSTER_PLACED := $(CLUSTER_DIR)/place/mxu_cluster.odb

$(CLUSTER_DIR)/place/summary.txt: $(CLUSTER_DIR)/place/report.sha256
	@echo "timing mxu_cluster place"
	@$(call logged,$(@D)/timing.log,$(LAYOUT_ENV_mxu_cluster) STAGE=place STAGE_IN=$(CLUSTER_PLACED) \
	    STAGE_OUT=$(@D) $(RUN_LAYOUT) $(CLUSTER_FLOW)/timing.tcl)
	@cat $@ $(@D)/broadcast_hops.txt

$(CLUSTER_DIR)/place/report.sha256: $(CLUSTER_PLACED) $(CLUSTER_FLOW)/timing.tcl $(LAYOUT_INPUTS_mxu_cluster) FORCE
	$(call stamp,$(CLUSTER_PLACED) $(CLUSTER_FLOW)/timing.tcl $(LAYOUT_INPUTS_mxu_cluster),$(LAYOUT_ENV_mxu_cluster))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: synth-cluster floorplan-cluster place-cluster groute-cluster early-cluster picture-cluster

synth-cluster: $(CLUSTER_DIR)/synth/mxu_cluster.v

floorplan-cluster: $(CLUSTER_DIR)/scan/mxu_cluster.odb

place-cluster: $(CLUSTER_DIR)/place/summary.txt

groute-cluster: $(CLUSTER_DIR)/groute/overflow.txt
	@cat $(CLUSTER_DIR)/groute/summary.txt $<

# Overflow from the last line of the router's resource table
$(CLUSTER_DIR)/groute/overflow.txt: $(CLUSTER_DIR)/groute/mxu_cluster.odb
	@grep -h '^Total ' $(CLUSTER_DIR)/groute/groute.log | tail -n 1 | \
	    awk '{ printf "%-30s %d tracks\n", "overflow", $$NF }' > $@

early-cluster: $(CLUSTER_DIR)/place/mxu_cluster.def
	signoff run signoff/mxu_cluster.toml --early $< --out $(CLUSTER_DIR)/early

picture-cluster: $(CLUSTER_DIR)/place/mxu_cluster.png

$(CLUSTER_DIR)/place/mxu_cluster.png: $(CLUSTER_DIR)/place/mxu_cluster.def $(CLUSTER_FLOW)/picture.tcl
	@$(call logged,$(@D)/picture.log,LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF)" STAGE_IN=$< \
	    PICTURE_OUT=$(abspath $@) PICTURE_WIDTH=3000 $(RUN_VIEWER) $(CLUSTER_FLOW)/picture.tcl)
	@echo "picture: $@"
