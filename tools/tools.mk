# Tools of the build, and the command lines that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff
STA ?= openroad

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
export SYNTH_THREADS

# The router's own commands behind the layout steps, sourced by the stages
export PNR_HOOKS := tools/pnr_hooks.tcl

# $(call synth_run,SCRIPT,WORDS): a synthesis script, with words for its $argv
synth_run = $(SYNTH) $(1) $(2)

# $(call pnr_run,SCRIPT): one layout stage, which exits at the end of its script
pnr_run = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1)

# $(call sta_run,SCRIPT): a timing session in the timer that sign-off runs,
# with the layout steps' thread count
sta_run = $(STA) -threads $(PNR_THREADS) -no_splash -no_init -exit $(1)

# $(call sim_run,FILELIST,TOP,SEED)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call equiv_run,JOB)
equiv_run = $(EQUIV) --config $(1)

# $(call signoff_run,CONFIG,WORDS)
signoff_run = $(SIGNOFF) run $(1) $(2)

# Equivalence of the placed netlists
include tools/eqcheck.mk
include tools/checks.mk
