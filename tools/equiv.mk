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
# The reference is the RTL with the scan outputs removed, and the candidate is
# a copy of the netlist without them. Every path is written resolved, because
# the checker refuses one through a symbolic link.
#   $(call equiv_job,TOP,LIBRARIES,CLOCKS,HINTS,EXTRA_KEYS)
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(1).v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call yaml_list,$(foreach lib,$(2),$(or $(realpath $(lib)),$(lib))))
mode: replace
golden_x: free
coarse_cells: true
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
# Rules of one level
# ------------------------------------------------------------------------------
# The checker runs in the resolved result folder with its inputs in in/, the
# only layout it takes. Only its exit code 0 passes.
#   $(call equiv_level,TOP,DATABASE,RTL,BOXES,LIBRARIES,CLOCKS,HINTS,EXTRA_KEYS)
define equiv_level
$(EQUIV_DIR_$(1))/equivalent.txt: $(EQUIV_DIR_$(1))/inputs.sha256
	@echo "equivalence $(1)"
	@rm -rf $$(@D)/in && mkdir -p $$(@D)/in
	@$$(call logged,$$(@D)/ref.log,$$(EQUIV_REFERENCE) --top $(1) --threads $$(THREADS) \
	    $$(addprefix --lib ,$(5)) $$(addprefix --blackbox ,$(4)) --remove-port scan_out \
	    --findings $$(@D)/ref.findings -o $$(@D)/in/ref.v $(3))
	@$$(call logged,$$(@D)/netlist.log,EQUIV_DB=$(2) EQUIV_NETLIST=$$(@D)/$(1).v \
	    EQUIV_COMPARED=$$(@D)/in/$(1).v EQUIV_REMOVE_PORT=scan_out $$(RUN_LAYOUT) $$(EQUIV_NETLIST))
	$$(file >$$(@D)/job.yaml,$$(call equiv_job,$(1),$(5),$(6),$(7),$(8)))
	@cd $$(realpath $$(@D)) && $$(call logged,$$(abspath $$(@D))/eqcheck.out,$$(EQUIV) --config job.yaml)
	@grep -h 'Verdict:' $$(@D)/eqcheck.out | sed 's/^.*Verdict: //' > $$@
	@cat $$@

$(EQUIV_DIR_$(1))/inputs.sha256: $(2) $(3) $(EQUIV_SCRIPTS) FORCE
	$$(call stamp,$(2) $(3) $(EQUIV_SCRIPTS),$$(call equiv_job,$(1),$(5),$(6),$(7),$(8)) $(4))
endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
# The memories are boxes compared at their pins. The stages that synthesis
# keeps guide the search, which takes several times as long without them.
EQUIV_DB_mxu_tile  := $(TILE_FINAL)
EQUIV_DIR_mxu_tile := $(TILE_DIR)/equiv

$(eval $(call equiv_level,mxu_tile,$(EQUIV_DB_mxu_tile),$(COMMON_RTL) $(TILE_RTL),$(MEMORIES),\
    $(call kit_libs,SS,$(TILE_PLACE_FLAVORS)) $(MEMORY_LIBS),clk,$(TILE_DIR)/synth/stages,))

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# The tiles are boxes compared at their pins. The synthesis stages name the
# tile without defining it, so the search can't use them and they are left out.
# With two clocks the checker needs the control rule off, so glitches on
# clocks and resets and the crossings between clk and apb_clk go unchecked.
EQUIV_DB_mxu_cluster  := $(CLUSTER_FINAL)
EQUIV_DIR_mxu_cluster := $(CLUSTER_DIR)/equiv

$(eval $(call equiv_level,mxu_cluster,$(EQUIV_DB_mxu_cluster),$(CLUSTER_SYNTH_RTL),mxu_tile,\
    $(call kit_libs,SS,$(CLUSTER_PLACE_FLAVORS)),clk apb_clk,,control_rule: off))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: equiv-tile equiv-cluster

equiv-tile: $(EQUIV_DIR_mxu_tile)/equivalent.txt

equiv-cluster: $(EQUIV_DIR_mxu_cluster)/equivalent.txt
