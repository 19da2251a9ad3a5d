# Tool command lines of the project's own checks
# Included from tools/tools.mk.

# $(call cell_models,LIBERTY_FILES,OUT): simulation models of the cells, without
# delays, from their Liberty. Clock gates get none, and the project's own model
# in models/ stands in for them.
cell_models = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2)

# Options of gate-level runs, whose netlists and models name no time unit
SIM_GATE_OPTIONS := --timescale 1ps/1ps
