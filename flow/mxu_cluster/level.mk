# ==============================================================================
# level.mk  -  cluster level: synthesis, layout and GDS
# ==============================================================================

CLUSTER_DIR       := $(BUILD)/mxu_cluster
CLUSTER_FLOW      := flow/mxu_cluster
CLUSTER_FUNC_SDC  := constraints/mxu_cluster.func.sdc
CLUSTER_SHIFT_SDC := constraints/mxu_cluster.shift.sdc

# The tiles come in as the views and the GDS that the tile level writes.
CLUSTER_TILE_LEF      ?= $(TILE_DIR)/views/mxu_tile.lef
CLUSTER_TILE_LIB      ?= $(TILE_DIR)/views/mxu_tile.SS.lib
CLUSTER_TILE_LIB_FAST ?= $(TILE_DIR)/views/mxu_tile.FF.lib
CLUSTER_TILE_GDS      ?= $(TILE_DIR)/final/mxu_tile.gds

# Mean clock latency of the tile's registers at SS in ps, as the tile's
# sign-off run reports it. The clock tree aims the tile pins at it.
CLUSTER_TILE_CLOCK_LATENCY := 302

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# As in the tile, synthesis maps to RVT and LVT and placement repair may also
# take SLVT. The reset synchronizers need the kit's asynchronous flop, so it
# stays allowed here; scan flops replace the plain ones after the floorplan.
CLUSTER_SYNTH_FLAVORS := RVT LVT
CLUSTER_PLACE_FLAVORS := RVT LVT SLVT
CLUSTER_BARRED        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICGx*DC*

# Layout frees the kit's delay cells (HB*), so that hold repair pads the
# ports and the tile interface with a few cells rather than chains of buffers.
CLUSTER_LAYOUT_BARRED := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                         N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICGx*DC*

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
# Every stage loads the slow and the fast corner, with the tile's view of
# each, so that repairs hold setup at SS and hold at both. The hold margin
# leaves room for flat timing, which reads hold inside the tiles a few
# picoseconds worse than their views do.
LAYOUT_ENV_mxu_cluster := DESIGN=mxu_cluster PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    LIB_FILES="$(call kit_libs,SS,$(CLUSTER_PLACE_FLAVORS)) $(CLUSTER_TILE_LIB)" \
    LIB_FILES_FAST="$(call kit_libs,FF,$(CLUSTER_PLACE_FLAVORS)) $(CLUSTER_TILE_LIB_FAST)" \
    LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF)" \
    SDC_FUNC=$(CLUSTER_FUNC_SDC) DONT_USE="$(CLUSTER_LAYOUT_BARRED)" \
    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.60 \
    HOLD_MARGIN=10 ROUTE_THREADS=$(ROUTE_THREADS) TILE_CLOCK_LATENCY=$(CLUSTER_TILE_CLOCK_LATENCY)
LAYOUT_INPUTS_mxu_cluster := $(CLUSTER_FLOW)/load.tcl $(LAYOUT_HOOKS) $(CLUSTER_FUNC_SDC) $(SDC_HELPER) \
    $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_LIB_FAST) $(CLUSTER_TILE_LEF)

# Rounds of timing repair on the routed cluster, and a bound in seconds on
# its detailed route for a trial (make route-cluster CLUSTER_ROUTE_TIME_LIMIT=900)
CLUSTER_ECO_ROUNDS       ?= 5
CLUSTER_ROUTE_TIME_LIMIT ?=

$(eval $(call layout_stage,mxu_cluster,floorplan,$(CLUSTER_FLOW)/floorplan.tcl,$(CLUSTER_DIR)/synth/mxu_cluster.v))
$(eval $(call layout_stage,mxu_cluster,taps,$(CLUSTER_FLOW)/taps.tcl,$(CLUSTER_DIR)/floorplan/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,grid,$(CLUSTER_FLOW)/grid.tcl,$(CLUSTER_DIR)/taps/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,scan,$(CLUSTER_FLOW)/scan_swap.tcl,$(CLUSTER_DIR)/grid/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,gplace,$(CLUSTER_FLOW)/global_place.tcl,$(CLUSTER_DIR)/scan/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,stitch,$(CLUSTER_FLOW)/scan_stitch.tcl,$(CLUSTER_DIR)/gplace/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,repair,$(CLUSTER_FLOW)/repair.tcl,$(CLUSTER_DIR)/stitch/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,place,$(CLUSTER_FLOW)/detail_place.tcl,$(CLUSTER_DIR)/repair/mxu_cluster.odb))

$(eval $(call layout_stage,mxu_cluster,cts,$(CLUSTER_FLOW)/clock_tree.tcl,$(CLUSTER_DIR)/place/mxu_cluster.odb))
$(eval $(call layout_stage,mxu_cluster,route_global,$(CLUSTER_FLOW)/route_global.tcl,$(CLUSTER_DIR)/cts/mxu_cluster.odb,\
    $(CLUSTER_FLOW)/route_layers.tcl))
$(eval $(call layout_stage,mxu_cluster,route,$(CLUSTER_FLOW)/detail_route.tcl,$(CLUSTER_DIR)/route_global/mxu_cluster.odb,,\
    $(if $(CLUSTER_ROUTE_TIME_LIMIT),ROUTE_TIME_LIMIT=$(CLUSTER_ROUTE_TIME_LIMIT))))
$(eval $(call layout_stage,mxu_cluster,eco,$(CLUSTER_FLOW)/eco.tcl,$(CLUSTER_DIR)/route/mxu_cluster.odb,\
    $(CLUSTER_FLOW)/extract.tcl,ECO_ROUNDS=$(CLUSTER_ECO_ROUNDS) EXTRACT="$(RUN_EXTRACT)" \
    EXTRACT_SCRIPT=$(CLUSTER_FLOW)/extract.tcl))
$(eval $(call layout_stage,mxu_cluster,final,$(CLUSTER_FLOW)/fill.tcl,$(CLUSTER_DIR)/eco/mxu_cluster.odb))

# Trial global route of the placement alone, before the clock tree, which
# shows the overflow that the floorplan leaves
$(eval $(call layout_stage,mxu_cluster,groute,$(CLUSTER_FLOW)/global_route.tcl,$(CLUSTER_DIR)/place/mxu_cluster.odb,\
    $(CLUSTER_FLOW)/route_layers.tcl))

CLUSTER_PLACED := $(CLUSTER_DIR)/place/mxu_cluster.odb
CLUSTER_FINAL  := $(CLUSTER_DIR)/final/mxu_cluster.odb

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# Timing at both corners, clock latency, broadcast hops, size and threshold
# voltages of a stage's database, in STAGE/summary.txt.
CLUSTER_REPORTED := place cts route_global final

define cluster_report
$(CLUSTER_DIR)/$(1)/summary.txt: $(CLUSTER_DIR)/$(1)/report.sha256
	@echo "timing mxu_cluster $(1)"
	@$$(call logged,$$(@D)/timing.log,$$(LAYOUT_ENV_mxu_cluster) STAGE=$(1) STAGE_IN=$(CLUSTER_DIR)/$(1)/mxu_cluster.odb \
	    STAGE_OUT=$$(@D) $$(RUN_LAYOUT) $(CLUSTER_FLOW)/timing.tcl)
	@cat $$@ $$(@D)/broadcast_hops.txt

$(CLUSTER_DIR)/$(1)/report.sha256: $(CLUSTER_DIR)/$(1)/mxu_cluster.odb $(CLUSTER_FLOW)/timing.tcl $$(LAYOUT_INPUTS_mxu_cluster) FORCE
	$$(call stamp,$(CLUSTER_DIR)/$(1)/mxu_cluster.odb $(CLUSTER_FLOW)/timing.tcl $$(LAYOUT_INPUTS_mxu_cluster),$$(LAYOUT_ENV_mxu_cluster))
endef
$(foreach stage,$(CLUSTER_REPORTED),$(eval $(call cluster_report,$(stage))))

# Overflow from the last line of the router's resource table
$(CLUSTER_DIR)/groute/overflow.txt: $(CLUSTER_DIR)/groute/mxu_cluster.odb
	@$(call ROUTE_OVERFLOW,$(CLUSTER_DIR)/groute/groute.log) > $@

$(CLUSTER_DIR)/route_global/overflow.txt: $(CLUSTER_DIR)/route_global/mxu_cluster.odb
	@$(call ROUTE_OVERFLOW,$(CLUSTER_DIR)/route_global/route_global.log) > $@

# ------------------------------------------------------------------------------
# Estimates against extraction
# ------------------------------------------------------------------------------
# Worst and 95th-percentile setup slack at SS, worst hold at FF and the top
# registers' clock arrival at SS (5th, 50th and 95th percentile) of each stage
# on its own wires, then each figure less that of the detailed route, whose
# cells are those of the tree and the global route. The final stage adds the
# repairs on extracted wires.
CLUSTER_CORRELATED := place cts route_global route final

define cluster_correlation
$(CLUSTER_DIR)/$(1)/correlation.txt: $(CLUSTER_DIR)/$(1)/mxu_cluster.odb $(CLUSTER_FLOW)/correlate.tcl \
        $$(LAYOUT_INPUTS_mxu_cluster)
	@echo "correlation mxu_cluster $(1)"
	@$$(call logged,$$(@D)/correlate.log,$$(LAYOUT_ENV_mxu_cluster) STAGE=$(1) STAGE_IN=$$< STAGE_OUT=$$(@D) \
	    $$(RUN_LAYOUT) $(CLUSTER_FLOW)/correlate.tcl)
endef
$(foreach stage,$(CLUSTER_CORRELATED),$(eval $(call cluster_correlation,$(stage))))

CLUSTER_CORRELATION_HEAD := %-13s %-14s %8s %8s %8s %8s %8s %8s\n

$(CLUSTER_DIR)/correlation.txt: $(foreach stage,$(CLUSTER_CORRELATED),$(CLUSTER_DIR)/$(stage)/correlation.txt)
	@{ printf '$(CLUSTER_CORRELATION_HEAD)' stage wires setup setup_95 hold_FF clock_5 clock_50 clock_95; cat $^; \
	   echo; cat $^ | awk '{ row[NR] = $$0; if ($$1 == "route") for (i = 3; i <= 8; i++) ref[i] = $$i } \
	       END { printf "$(CLUSTER_CORRELATION_HEAD)", "less route", "", "", "", "", "", "", ""; \
	             for (n = 1; n <= NR; n++) { split(row[n], f); printf "%-13s %-14s", f[1], f[2]; \
	                 for (i = 3; i <= 8; i++) printf " %8s", f[i] == "ideal" ? "" : sprintf("%.1f", f[i] - ref[i]); \
	                 print "" } }'; } > $@
	@cat $@

.PHONY: correlate-cluster
correlate-cluster: $(CLUSTER_DIR)/correlation.txt

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The tile's merge serves here too: kit cells come as instances of the kit's
# layouts and each tile as an instance of the tile's own GDS.
CLUSTER_MERGE := $(TILE_MERGE)

$(CLUSTER_DIR)/final/mxu_cluster.gds: $(CLUSTER_DIR)/final/gds.sha256
	@echo "gds mxu_cluster"
	@$(call logged,$(@D)/gds.log,$(GDS_PYTHON) $(CLUSTER_MERGE) $(CLUSTER_DIR)/final/mxu_cluster.def $@ mxu_cluster \
	    $(GDS_TECH) $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF) -- $(CELL_GDS) $(CLUSTER_TILE_GDS))

$(CLUSTER_DIR)/final/gds.sha256: $(CLUSTER_DIR)/final/mxu_cluster.def $(CLUSTER_MERGE) $(CLUSTER_TILE_GDS) FORCE
	$(call stamp,$(CLUSTER_DIR)/final/mxu_cluster.def $(CLUSTER_MERGE) $(GDS_TECH) $(CELL_GDS) $(CLUSTER_TILE_GDS),$(GDS_PYTHON))

# ------------------------------------------------------------------------------
# Bump feed points for the drop analysis
# ------------------------------------------------------------------------------
# The sign-off configuration includes the grid's bumps as supply sources from a
# committed file. It is written from the grid stage's list, and the check
# fails while the committed file differs from what the list gives.
CLUSTER_BUMPS      := $(CLUSTER_DIR)/grid/bumps.csv
CLUSTER_SOURCES    := signoff/mxu_cluster.sources.toml
SOURCES_GENERATOR  := scripts/bump_sources.py

$(CLUSTER_DIR)/grid/bumps.csv: $(CLUSTER_DIR)/grid/mxu_cluster.odb

.PHONY: sources-cluster check-sources-cluster
sources-cluster: $(CLUSTER_BUMPS)
	python3 $(SOURCES_GENERATOR) $(CLUSTER_BUMPS) -o $(CLUSTER_SOURCES)

check-sources-cluster: $(CLUSTER_BUMPS)
	python3 $(SOURCES_GENERATOR) $(CLUSTER_BUMPS) --check $(CLUSTER_SOURCES)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: synth-cluster floorplan-cluster place-cluster groute-cluster cts-cluster route-cluster gds-cluster \
        report-cluster early-cluster picture-cluster

synth-cluster: $(CLUSTER_DIR)/synth/mxu_cluster.v

floorplan-cluster: $(CLUSTER_DIR)/scan/mxu_cluster.odb

place-cluster: $(CLUSTER_DIR)/place/summary.txt

groute-cluster: $(CLUSTER_DIR)/groute/overflow.txt
	@cat $(CLUSTER_DIR)/groute/summary.txt $<

cts-cluster: $(CLUSTER_DIR)/cts/summary.txt

route-cluster: $(CLUSTER_DIR)/route_global/summary.txt $(CLUSTER_DIR)/route_global/overflow.txt \
               $(CLUSTER_DIR)/final/summary.txt
	@cat $(CLUSTER_DIR)/route_global/overflow.txt

gds-cluster: $(CLUSTER_DIR)/final/mxu_cluster.gds

report-cluster: $(foreach stage,$(CLUSTER_REPORTED),$(CLUSTER_DIR)/$(stage)/summary.txt)

early-cluster: $(CLUSTER_DIR)/place/mxu_cluster.def
	signoff run signoff/mxu_cluster.toml --early $< --out $(CLUSTER_DIR)/early

picture-cluster: $(CLUSTER_DIR)/place/mxu_cluster.png $(CLUSTER_DIR)/final/mxu_cluster.png

$(CLUSTER_DIR)/%/mxu_cluster.png: $(CLUSTER_DIR)/%/mxu_cluster.def $(CLUSTER_FLOW)/picture.tcl
	@$(call logged,$(@D)/picture.log,LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_TILE_LEF)" STAGE_IN=$< \
	    PICTURE_OUT=$(abspath $@) PICTURE_WIDTH=3000 $(RUN_VIEWER) $(CLUSTER_FLOW)/picture.tcl)
	@echo "picture: $@"
