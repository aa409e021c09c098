# ==============================================================================
# tools.mk  -  tool names, thread counts and command lines
# ==============================================================================

THREADS := 4

# Detailed routing alone runs on eight threads.
ROUTE_THREADS := 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTH     = $(SYNTH) --run-record $(1)/synth.record.json $(SYNTH_SCRIPT)
SYNTH_NOTE    = grep -h -e FLOW-040 -e FLOW-046 $(1) || true

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The hooks hold the router's own commands; flow scripts call them by name.
LAYOUT       := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_LAYOUT   := $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)

# Overflow from the last line of the global router's resource table
#   $(call ROUTE_OVERFLOW,LOG)
ROUTE_OVERFLOW = grep -h '^Total ' $(1) | tail -n 1 | awk '{ printf "%-28s %d tracks\n", "overflow", $$NF }'

# Pictures and anything that reads DEF with the open tools
VIEWER       := openroad
RUN_VIEWER   := QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)

# Extraction with the open tools, as sign-off extracts, for the ECO's windows
RUN_EXTRACT  := $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------
# $(call RUN_BENCH,INCLUDE_DIRS,FILES,CELL_LIBRARIES,TOP,PLUSARGS)
SIMULATOR    := poppy
RUN_BENCH     = $(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify \
                $(addprefix -I,$(1)) $(2) $(addprefix -v ,$(3)) --top $(4) $(5)

# The same with every instance of MODULE from a random two-state start, drawn
# from SEED
#   $(call RUN_BENCH_RANDOM,INCLUDE_DIRS,FILES,CELL_LIBRARIES,TOP,PLUSARGS,MODULE,SEED)
RUN_BENCH_RANDOM = $(call RUN_BENCH,$(1),$(2),$(3),$(4),$(5)) --two-state=random:$(7) --two-state-module $(6)

# The simulator's log: each error or failed assertion opens a line with
# SIM_ERROR, one of the assertion on line LINE of FILE matches SIM_ASSERT_FAILED
# (both for grep -E), and a failed assertion gives SIM_ASSERT_STATUS.
#   $(call SIM_ASSERT_FAILED,FILE,LINE)
SIM_ERROR         := ^ERROR:
SIM_ASSERT_FAILED  = ^ERROR: $(1):$(2): \[ProcAssertFail\]
SIM_ASSERT_STATUS := 1

EQUIV        := eqcheck
include tools/checks.mk

export LAYOUT_HOOKS THREADS
