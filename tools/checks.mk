# ==============================================================================
# checks.mk  -  simulator commands of the project's own checks
# ==============================================================================

# Compiles and runs a bench in four states, with the cells' timing off.
#   $(call RUN_CHECK_SIM,INCLUDE_DIRS,FILES,CELL_MODELS,TOP,PLUSARGS)
RUN_CHECK_SIM = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
                $(addprefix -I,$(1)) $(2) $(addprefix -v ,$(3)) --top $(4) $(5)

# The same, with the design from a random two-state start, as the sign-off
# gate-level runs take it, and its activity recorded. The options name
# {saif}, {scope} and {from_ps}, which the caller fills in.
#   $(call RUN_ACTIVITY_SIM,INCLUDE_DIRS,FILES,CELL_MODELS,TOP,DESIGN_MODULE)
RUN_ACTIVITY_SIM = $(call RUN_CHECK_SIM,$(1),$(2),$(3),$(4),--two-state=random:1 --two-state-module $(5))
ACTIVITY_OPTIONS := --activity {saif} --activity-scope {scope} --activity-from {from_ps}
