# ==============================================================================
# level.mk  -  tile level: synthesis, layout, GDS and views
# ==============================================================================

TILE_DIR  := $(BUILD)/mxu_tile
TILE_FLOW := flow/mxu_tile
TILE_FUNC_SDC  := constraints/mxu_tile.func.sdc
TILE_SHIFT_SDC := constraints/mxu_tile.shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Synthesis maps to RVT and LVT. Scan flops, latches, negative-edge and
# asynchronous flops are barred (scan flops replace the plain ones after the
# floorplan), as are the kit's weakest sizes, which crowd the pins. SLVT is
# kept out of placement repair so that its share stays far under the
# specification's 32%.
TILE_SYNTH_FLAVORS := RVT LVT
TILE_PLACE_FLAVORS := RVT LVT SLVT
TILE_BARRED      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*
TILE_SLVT        := *_SL
TILE_CLOCK_GATE  := ICGx1_ASAP7_75t_R
TILE_OTHER_GATES := ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
TILE_SYNTH_ENV := THREADS=$(THREADS) SYNTH_TOP=mxu_tile \
    SYNTH_RTL="$(COMMON_RTL) $(TILE_RTL)" \
    SYNTH_LIBS="$(call kit_libs,SS,$(TILE_SYNTH_FLAVORS)) $(MEMORY_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" \
    SYNTH_DONT_USE="$(TILE_BARRED) SDF* $(TILE_OTHER_GATES)" \
    SYNTH_CLOCK_GATE=$(TILE_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=32 \
    SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
    SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_SDC_DIR=$(dir $(SDC_HELPER))

$(TILE_DIR)/synth/mxu_tile.v: $(TILE_DIR)/synth/inputs.sha256
	@echo "synthesis mxu_tile"
	@test -f rtl/tile/mxu_tile.sv || { echo "synth-tile: rtl/tile/mxu_tile.sv is missing"; exit 1; }
	@$(call logged,$(@D)/synth.log,$(TILE_SYNTH_ENV) SYNTH_OUT=$(@D) $(call RUN_SYNTH,$(@D)))
	@$(call SYNTH_NOTE,$(@D)/synth.log)

$(TILE_DIR)/synth/inputs.sha256: $(COMMON_RTL) $(TILE_RTL) $(TILE_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(COMMON_RTL) $(TILE_RTL) $(TILE_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT),$(TILE_SYNTH_ENV))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Every stage loads the slow and the fast corner, so that repairs hold setup
# at SS and hold at both.
LAYOUT_ENV_mxu_tile := DESIGN=mxu_tile PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    LIB_FILES="$(call kit_libs,SS,$(TILE_PLACE_FLAVORS)) $(MEMORY_LIBS)" \
    LIB_FILES_FAST="$(call kit_libs,FF,$(TILE_PLACE_FLAVORS)) $(MEMORY_LIBS)" \
    LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" \
    SDC_FUNC=$(TILE_FUNC_SDC) DONT_USE="$(TILE_BARRED) $(TILE_SLVT)" \
    SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
    CORE_UTILIZATION=0.64 CORE_ASPECT=1.5 PLACE_DENSITY=0.70 SCAN_CHAINS=8 \
    HOLD_MARGIN=5 ROUTE_THREADS=$(ROUTE_THREADS)
LAYOUT_INPUTS_mxu_tile := $(TILE_FLOW)/load.tcl $(LAYOUT_HOOKS) $(TILE_FUNC_SDC) $(SDC_HELPER)

$(eval $(call layout_stage,mxu_tile,floorplan,$(TILE_FLOW)/floorplan.tcl,$(TILE_DIR)/synth/mxu_tile.v))
$(eval $(call layout_stage,mxu_tile,grid,$(TILE_FLOW)/grid.tcl,$(TILE_DIR)/floorplan/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,taps,$(TILE_FLOW)/taps.tcl,$(TILE_DIR)/grid/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,scan,$(TILE_FLOW)/scan_swap.tcl,$(TILE_DIR)/taps/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,gplace,$(TILE_FLOW)/global_place.tcl,$(TILE_DIR)/scan/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,stitch,$(TILE_FLOW)/scan_stitch.tcl,$(TILE_DIR)/gplace/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,repair,$(TILE_FLOW)/repair.tcl,$(TILE_DIR)/stitch/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,place,$(TILE_FLOW)/detail_place.tcl,$(TILE_DIR)/repair/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,cts,$(TILE_FLOW)/clock_tree.tcl,$(TILE_DIR)/place/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,groute,$(TILE_FLOW)/global_route.tcl,$(TILE_DIR)/cts/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,route,$(TILE_FLOW)/detail_route.tcl,$(TILE_DIR)/groute/mxu_tile.odb))
$(eval $(call layout_stage,mxu_tile,final,$(TILE_FLOW)/fill.tcl,$(TILE_DIR)/route/mxu_tile.odb))

TILE_PLACED := $(TILE_DIR)/place/mxu_tile.odb
TILE_FINAL  := $(TILE_DIR)/final/mxu_tile.odb

$(TILE_DIR)/groute/overflow.txt: $(TILE_DIR)/groute/mxu_tile.odb
	@$(call ROUTE_OVERFLOW,$(TILE_DIR)/groute/groute.log) > $@

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# Timing at both corners, clock latency, size and threshold voltages of a
# stage's database, in STAGE/summary.txt.
TILE_REPORTED := place cts groute final

define tile_report
$(TILE_DIR)/$(1)/summary.txt: $(TILE_DIR)/$(1)/report.sha256
	@echo "timing mxu_tile $(1)"
	@$$(call logged,$$(@D)/timing.log,$$(LAYOUT_ENV_mxu_tile) STAGE=$(1) STAGE_IN=$(TILE_DIR)/$(1)/mxu_tile.odb \
	    STAGE_OUT=$$(@D) $$(RUN_LAYOUT) $(TILE_FLOW)/timing.tcl)
	@cat $$@

$(TILE_DIR)/$(1)/report.sha256: $(TILE_DIR)/$(1)/mxu_tile.odb $(TILE_FLOW)/timing.tcl $$(LAYOUT_INPUTS_mxu_tile) FORCE
	$$(call stamp,$(TILE_DIR)/$(1)/mxu_tile.odb $(TILE_FLOW)/timing.tcl $$(LAYOUT_INPUTS_mxu_tile),$$(LAYOUT_ENV_mxu_tile))
endef
$(foreach stage,$(TILE_REPORTED),$(eval $(call tile_report,$(stage))))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The final DEF is streamed with the platform's layer map, every cell an
# instance of the kit's own layout.
CELL_GDS    := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON  := $(or $(PYTHON_EXE),python3)
TILE_MERGE  := $(TILE_FLOW)/merge_gds.py

$(TILE_DIR)/final/mxu_tile.gds: $(TILE_DIR)/final/gds.sha256
	@echo "gds mxu_tile"
	@$(call logged,$(@D)/gds.log,$(GDS_PYTHON) $(TILE_MERGE) $(TILE_DIR)/final/mxu_tile.def $@ mxu_tile $(GDS_TECH) \
	    $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) -- $(CELL_GDS))

$(TILE_DIR)/final/gds.sha256: $(TILE_DIR)/final/mxu_tile.def $(TILE_MERGE) FORCE
	$(call stamp,$(TILE_DIR)/final/mxu_tile.def $(TILE_MERGE) $(GDS_TECH) $(CELL_GDS),$(GDS_PYTHON))

# ------------------------------------------------------------------------------
# Views for the cluster
# ------------------------------------------------------------------------------
# The LEF abstract and one Liberty view a corner come from the routed tile,
# each corner in a session of its own, from constraints without the port
# drivers, which would otherwise count into every arc of the model.
TILE_VIEWS := $(TILE_DIR)/views/mxu_tile.lef \
              $(foreach corner,SS TT FF,$(TILE_DIR)/views/mxu_tile.$(corner).lib)

$(TILE_DIR)/views/mxu_tile.func.sdc: $(TILE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE_DIR)/views/mxu_tile.lef: $(TILE_DIR)/views/inputs.sha256
	@echo "views mxu_tile LEF"
	@$(call logged,$(@D)/lef.log,$(LAYOUT_ENV_mxu_tile) STAGE=views STAGE_IN=$(TILE_FINAL) STAGE_OUT=$(@D) \
	    VIEW=lef $(RUN_LAYOUT) $(TILE_FLOW)/views.tcl)

$(TILE_DIR)/views/mxu_tile.%.lib: $(TILE_DIR)/views/inputs.sha256 $(TILE_DIR)/views/mxu_tile.func.sdc
	@echo "views mxu_tile $* Liberty"
	@$(call logged,$(@D)/$*.log,$(LAYOUT_ENV_mxu_tile) STAGE=views STAGE_IN=$(TILE_FINAL) STAGE_OUT=$(@D) \
	    LIB_FILES="$(call kit_libs,$*,$(TILE_PLACE_FLAVORS)) $(MEMORY_LIBS)" LIB_FILES_FAST= \
	    SDC_FUNC=$(TILE_DIR)/views/mxu_tile.func.sdc VIEW=$* $(RUN_LAYOUT) $(TILE_FLOW)/views.tcl)

$(TILE_DIR)/views/inputs.sha256: $(TILE_FINAL) $(TILE_FLOW)/views.tcl $(LAYOUT_INPUTS_mxu_tile) FORCE
	$(call stamp,$(TILE_FINAL) $(TILE_FLOW)/views.tcl $(LAYOUT_INPUTS_mxu_tile),$(LAYOUT_ENV_mxu_tile))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
$(TILE_DIR)/%/mxu_tile.png: $(TILE_DIR)/%/mxu_tile.def $(TILE_FLOW)/picture.tcl
	@$(call logged,$(@D)/picture.log,LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" STAGE_IN=$< \
	    PICTURE_OUT=$@ PICTURE_WIDTH=1200 $(RUN_VIEWER) $(TILE_FLOW)/picture.tcl)
	@echo "picture: $@"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile tile-views early-tile \
        picture-tile report-tile signoff-tile

synth-tile: $(TILE_DIR)/synth/mxu_tile.v

floorplan-tile: $(TILE_DIR)/scan/mxu_tile.odb

place-tile: $(TILE_DIR)/place/summary.txt

cts-tile: $(TILE_DIR)/cts/summary.txt

route-tile: $(TILE_DIR)/groute/summary.txt $(TILE_DIR)/groute/overflow.txt $(TILE_DIR)/final/summary.txt
	@cat $(TILE_DIR)/groute/overflow.txt

gds-tile: $(TILE_DIR)/final/mxu_tile.gds

tile-views: $(TILE_VIEWS)

report-tile: $(foreach stage,$(TILE_REPORTED),$(TILE_DIR)/$(stage)/summary.txt)

early-tile: $(TILE_DIR)/place/mxu_tile.def
	signoff run signoff/mxu_tile.toml --early $< --out $(TILE_DIR)/early

picture-tile: $(TILE_DIR)/place/mxu_tile.png $(TILE_DIR)/final/mxu_tile.png

signoff-tile: $(TILE_DIR)/synth/mxu_tile.v $(TILE_DIR)/final/mxu_tile.def $(TILE_DIR)/final/mxu_tile.gds
	signoff run signoff/mxu_tile.toml
