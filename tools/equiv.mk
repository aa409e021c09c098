# ==============================================================================
# equiv.mk  -  equivalence of each level's final netlist with its RTL
# ==============================================================================

EQUIV_REFERENCE := $(SYNTH) ref
EQUIV_NETLIST   := scripts/equiv_netlist.tcl
EQUIV_SCRIPTS   := $(EQUIV_NETLIST) scripts/merge_gate_copies.tcl

# A proof that runs out of time or memory ends without an answer, which fails
# the target like a difference does.
EQUIV_WALL_S := 900
EQUIV_RSS_GB := 8

comma := ,
yaml_list = [$(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))]

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# The golden is the RTL with the scan outputs removed (or, for a step between
# two netlists, the earlier netlist's compared copy), and the candidate is a
# copy of the netlist without them. Every path is written resolved, because
# the checker refuses one through a symbolic link.
#   $(call equiv_job,TOP,LIBRARIES,CLOCKS,HINTS,EXTRA_KEYS,GOLDEN,COARSE_CELLS)
define equiv_job
input_paths:
  - ['in/$(6)', 'in/ref.v.boxes']
  - ['in/$(1).v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call yaml_list,$(foreach lib,$(2),$(or $(realpath $(lib)),$(lib))))
mode: replace
golden_x: free
coarse_cells: $(7)
clock: $(call yaml_list,$(3))
constants: {scan_en: 0}
$(if $(4),hints: $(call yaml_list,$(or $(realpath $(4)),$(4))))
$(5)
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
budget_rss_gb: $(EQUIV_RSS_GB)
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
endef

# ------------------------------------------------------------------------------
# Rules of one step
# ------------------------------------------------------------------------------
# The checker runs in the resolved result folder with its inputs in in/, the
# only layout it takes. Only its exit code 0 passes.
#   $(call equiv_level,STEP,DATABASE,RTL,BOXES,LIBRARIES,CLOCKS,HINTS,EXTRA_KEYS,TOP)
define equiv_level
$(EQUIV_DIR_$(1))/equivalent.txt: $(EQUIV_DIR_$(1))/inputs.sha256
	@echo "equivalence $(1)"
	@rm -rf $$(@D)/in && mkdir -p $$(@D)/in
	@$$(call logged,$$(@D)/ref.log,$$(EQUIV_REFERENCE) --top $(9) --threads $$(THREADS) \
	    $$(addprefix --lib ,$(5)) $$(addprefix --blackbox ,$(4)) --remove-port scan_out \
	    --findings $$(@D)/ref.findings -o $$(@D)/in/ref.v $(3))
	@$$(call logged,$$(@D)/netlist.log,EQUIV_DB=$(2) EQUIV_NETLIST=$$(@D)/$(9).v \
	    EQUIV_COMPARED=$$(@D)/in/$(9).v EQUIV_REMOVE_PORT=scan_out $$(RUN_LAYOUT) $$(EQUIV_NETLIST))
	$$(file >$$(@D)/job.yaml,$$(call equiv_job,$(9),$(5),$(6),$(7),$(8),ref.v,true))
	@cd $$(realpath $$(@D)) && $$(call logged,$$(abspath $$(@D))/eqcheck.out,$$(EQUIV) --config job.yaml)
	@grep -h 'Verdict:' $$(@D)/eqcheck.out | sed 's/^.*Verdict: //' > $$@
	@cat $$@

$(EQUIV_DIR_$(1))/inputs.sha256: $(2) $(3) $(EQUIV_SCRIPTS) FORCE
	$$(call stamp,$(2) $(3) $(EQUIV_SCRIPTS),$$(call equiv_job,$(9),$(5),$(6),$(7),$(8),ref.v,true) $(4))
endef

# A step from an earlier step's netlist to a later database: the golden is
# the earlier step's compared netlist, with its boxes.
#   $(call equiv_netlists,STEP,DATABASE,EARLIER_STEP,LIBRARIES,CLOCKS,EXTRA_KEYS,TOP)
define equiv_netlists
$(EQUIV_DIR_$(1))/equivalent.txt: $(EQUIV_DIR_$(1))/inputs.sha256
	@echo "equivalence $(1)"
	@rm -rf $$(@D)/in && mkdir -p $$(@D)/in
	@cp $(EQUIV_DIR_$(3))/in/$(7).v $$(@D)/in/golden.v
	@cp $(EQUIV_DIR_$(3))/in/ref.v.boxes $$(@D)/in/ref.v.boxes
	@$$(call logged,$$(@D)/netlist.log,EQUIV_DB=$(2) EQUIV_NETLIST=$$(@D)/$(7).v \
	    EQUIV_COMPARED=$$(@D)/in/$(7).v EQUIV_REMOVE_PORT=scan_out $$(RUN_LAYOUT) $$(EQUIV_NETLIST))
	$$(file >$$(@D)/job.yaml,$$(call equiv_job,$(7),$(4),$(5),,$(6),golden.v,false))
	@cd $$(realpath $$(@D)) && $$(call logged,$$(abspath $$(@D))/eqcheck.out,$$(EQUIV) --config job.yaml)
	@grep -h 'Verdict:' $$(@D)/eqcheck.out | sed 's/^.*Verdict: //' > $$@
	@cat $$@

$(EQUIV_DIR_$(1))/inputs.sha256: $(2) $(EQUIV_DIR_$(3))/equivalent.txt $(EQUIV_SCRIPTS) FORCE
	$$(call stamp,$(2) $(EQUIV_DIR_$(3))/in/$(7).v $(EQUIV_DIR_$(3))/in/ref.v.boxes $(EQUIV_SCRIPTS),\
	    $$(call equiv_job,$(7),$(4),$(5),,$(6),golden.v,false))
endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
# The memories are boxes compared at their pins. The stages that synthesis
# keeps guide the search, which takes several times as long without them.
EQUIV_DB_mxu_tile  := $(TILE_FINAL)
EQUIV_DIR_mxu_tile := $(TILE_DIR)/equiv

$(eval $(call equiv_level,mxu_tile,$(EQUIV_DB_mxu_tile),$(COMMON_RTL) $(TILE_RTL),$(MEMORIES),\
    $(call kit_libs,SS,$(TILE_PLACE_FLAVORS)) $(MEMORY_LIBS),clk,$(TILE_DIR)/synth/stages,,mxu_tile))

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# The tiles are boxes compared at their pins. The synthesis stages name the
# tile without defining it, so the search can't use them and they are left out.
# With two clocks the checker needs the control rule off, so glitches on
# clocks and resets and the crossings between clk and apb_clk go unchecked.
#
# The check goes in two steps, each in mode replace: the RTL against the
# netlist of the floorplan, and that netlist against the final one, which
# adds the scan chains, the trees, the repairs and the ECO. Each power-up of
# the final netlist then acts as one of the floorplan's, and each of those as
# one of the RTL's. Against the RTL at once, the final netlist of run 22,
# whose readiness code in the reset handshake has no reset, ended without an
# answer (no relation between the registers found) in two of three runs on
# the same inputs and 4 threads, and passed in the third, while each step
# alone passed in 5 and 11 s in each of three runs.
EQUIV_DB_mxu_cluster_floorplan  := $(CLUSTER_DIR)/floorplan/mxu_cluster.odb
EQUIV_DIR_mxu_cluster_floorplan := $(CLUSTER_DIR)/equiv/floorplan
EQUIV_DB_mxu_cluster            := $(CLUSTER_FINAL)
EQUIV_DIR_mxu_cluster           := $(CLUSTER_DIR)/equiv

$(eval $(call equiv_level,mxu_cluster_floorplan,$(EQUIV_DB_mxu_cluster_floorplan),$(CLUSTER_SYNTH_RTL),mxu_tile,\
    $(call kit_libs,SS,$(CLUSTER_PLACE_FLAVORS)),clk apb_clk,,control_rule: off,mxu_cluster))
$(eval $(call equiv_netlists,mxu_cluster,$(EQUIV_DB_mxu_cluster),mxu_cluster_floorplan,\
    $(call kit_libs,SS,$(CLUSTER_PLACE_FLAVORS)),clk apb_clk,control_rule: off,mxu_cluster))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The cluster's second step must fail on a bad netlist: the same job on a
# copy of the final netlist whose first output buffer is made an inverter
# has to end with exit code 1 (not equivalent), or with exit code 2 (no
# answer) on a difference that the checker found but could not trace from a
# power-up, as it does here (run 23). Any other end fails the target.
EQUIV_BAD_DIR := $(CLUSTER_DIR)/equiv_bad

$(EQUIV_BAD_DIR)/not_equivalent.txt: $(EQUIV_DIR_mxu_cluster)/equivalent.txt
	@echo "equivalence mxu_cluster on a bad netlist"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@cp $(EQUIV_DIR_mxu_cluster)/job.yaml $(@D)/
	@cp $(EQUIV_DIR_mxu_cluster)/in/golden.v $(EQUIV_DIR_mxu_cluster)/in/ref.v.boxes $(@D)/in/
	@sed '0,/^ *[A-Za-z0-9_]* \(output[0-9]*\) (/s//  INVx1_ASAP7_75t_R \1 (/' \
	    $(EQUIV_DIR_mxu_cluster)/in/mxu_cluster.v > $(@D)/in/mxu_cluster.v
	@if cmp -s $(EQUIV_DIR_mxu_cluster)/in/mxu_cluster.v $(@D)/in/mxu_cluster.v; then \
	    echo "failed: no output buffer to change in the final netlist"; exit 1; fi
	@cd "$$(realpath $(@D))" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit.txt \
	    || echo $$? > exit.txt; }
	@code=$$(cat $(@D)/exit.txt); \
	if [ "$$code" != 1 ] && ! { [ "$$code" = 2 ] && grep -q 'Verdict: INCONCLUSIVE (exit 2): difference' $(@D)/eqcheck.out; }; \
	then tail -n 5 $(@D)/eqcheck.out; \
	    echo "failed: the bad netlist ended with exit code $$code and no difference"; exit 1; fi
	@grep -h 'Verdict:' $(@D)/eqcheck.out | sed 's/^.*Verdict: //' > $@
	@cat $@

.PHONY: equiv-tile equiv-cluster equiv-cluster-bad

equiv-tile: $(EQUIV_DIR_mxu_tile)/equivalent.txt

equiv-cluster: $(EQUIV_DIR_mxu_cluster)/equivalent.txt

equiv-cluster-bad: $(EQUIV_BAD_DIR)/not_equivalent.txt
