# ==============================================================================
# checks.mk  -  simulator command of the project's own checks
# ==============================================================================

# Compiles and runs a bench in four states, with the cells' timing off.
#   $(call RUN_CHECK_SIM,INCLUDE_DIRS,FILES,CELL_MODELS,TOP,PLUSARGS)
RUN_CHECK_SIM = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
                $(addprefix -I,$(1)) $(2) $(addprefix -v ,$(3)) --top $(4) $(5)
