# Timing classes and drop of the 1.5 GHz grade on the released layouts, and
# the slice's input budgets on the grade's own
# Included by the root Makefile after tools/tools.mk. GRADE_RELEASE names the
# checkout whose build folder holds the released layouts and their sign-off
# runs, GRADE_CLASSES the output folder and GRADE_IR the drop run's folder.

GRADE_RELEASE ?= $(CURDIR)
GRADE_SLICE_RUN ?= $(GRADE_RELEASE)/build/signoff/lrm_slice
GRADE_TOP_RUN ?= $(GRADE_RELEASE)/build/signoff/lrm_top
GRADE_SLICE_VIEWS ?= $(GRADE_RELEASE)/build/slice/views
GRADE_CLASSES ?= $(BUILD)/grade/classes
GRADE_IR ?= $(BUILD)/grade/ir
GRADE_THREADS ?= 4
GRADE_PERIOD := 666
GRADE_RELEASED_PERIOD := 714
GRADE_BOUND_PS := 1.0
GRADE_DIR := flow/grade/classes
GRADE_SCRIPTS := $(GRADE_DIR)/design.tcl $(GRADE_DIR)/endpoints.tcl $(GRADE_DIR)/ports.tcl
GRADE_RUNS := $(GRADE_CLASSES)/runs

# Setup endpoints are kept to this slack, so that the classes that still pass
# show their margin too.
GRADE_SETUP_KEEP := 60
GRADE_HOLD_KEEP := 20

# The levels are timed in openroad, the timer of sign-off. It flattens a
# hierarchy as it links, so the flat design runs in sta, which keeps the
# slices as instances and reads their parasitics under them. sta also times
# each level, to show that it agrees with sign-off.
grade_timer = $(1) -threads $(GRADE_THREADS) -no_splash $(if $(filter openroad,$(1)),-no_init )-exit $(2)

.PHONY: grade-classes grade-against grade-ir grade-budgets

# Constraints at each period, and the sequential views as sign-off mends them
$(GRADE_CLASSES)/sdc/%/stamp: $(wildcard constraints/*.sdc) $(GRADE_DIR)/grade_sdc.tcl
	tclsh $(GRADE_DIR)/grade_sdc.tcl $(@D) $*
	@touch $@

$(GRADE_CLASSES)/seq/stamp: flow/common/seq_views.sh
	bash flow/common/seq_views.sh $(@D)
	@touch $@

# $(call grade_session,FOLDER,PERIOD,TIMER,LEVEL,MODE,CORNER,EXTRA_SDC,HOLD_KEEP):
# one timing session. A flat session also writes the times at every slice's
# ports that the slice session of the same period, mode and corner lists.
define grade_session
$(1)/summary.txt: $(GRADE_CLASSES)/sdc/$(2)/stamp $(GRADE_CLASSES)/seq/stamp $(GRADE_SCRIPTS) $(7) \
        $(if $(filter flat,$(4)),$(GRADE_RUNS)/$(2)/openroad/slice_$(5)_$(6)/summary.txt)
	@mkdir -p $$(@D)
	@rm -f $$@
	GRADE_LEVEL=$(4) GRADE_MODE=$(5) GRADE_CORNER=$(6) GRADE_OUT=$$(@D) \
	GRADE_SDC=$(GRADE_CLASSES)/sdc/$(2) GRADE_SEQ_VIEWS=$(GRADE_CLASSES)/seq GRADE_EXTRA_SDC=$(7) \
	GRADE_SLICE=$(GRADE_SLICE_RUN) GRADE_TOP=$(GRADE_TOP_RUN) GRADE_SLICE_VIEWS=$(GRADE_SLICE_VIEWS) \
	GRADE_SETUP_KEEP=$(GRADE_SETUP_KEEP) GRADE_HOLD_KEEP=$(or $(strip $(8)),$(GRADE_HOLD_KEEP)) \
	GRADE_PORTS=$(if $(filter flat,$(4)),$(GRADE_RUNS)/$(2)/openroad/slice_$(5)_$(6)/ports.tsv) \
	    $$(call grade_timer,$(3),$(GRADE_DIR)/endpoints.tcl) > $$(@D)/session.log 2>&1 || { tail -n 5 $$(@D)/session.log; exit 1; }
	@sed -n 1,4p $$@
endef

# Hold at FF is kept further from its limit where the beat's hold buffers are
# weighed against the derived budgets.
GRADE_WIDE_HOLD_KEEP := 400
GRADE_MODES := func shift
GRADE_CORNERS := SS FF
GRADE_LEVEL_TIMERS := openroad sta
$(foreach period,$(GRADE_RELEASED_PERIOD) $(GRADE_PERIOD),\
  $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
    $(foreach timer,$(GRADE_LEVEL_TIMERS),$(foreach level,slice top,\
      $(eval $(call grade_session,$(GRADE_RUNS)/$(period)/$(timer)/$(level)_$(mode)_$(corner),$(period),$(timer),$(level),$(mode),$(corner),,\
        $(if $(filter $(GRADE_PERIOD)_slice_func_FF,$(period)_$(level)_$(mode)_$(corner)),$(GRADE_WIDE_HOLD_KEEP))))))\
    $(eval $(call grade_session,$(GRADE_RUNS)/$(period)/sta/flat_$(mode)_$(corner),$(period),sta,flat,$(mode),$(corner),,\
      $(if $(filter FF,$(corner)),$(GRADE_WIDE_HOLD_KEEP)))))))

grade_summaries = $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),\
    $(foreach level,$(2),$(GRADE_RUNS)/$(1)/$(3)/$(level)_$(mode)_$(corner)/summary.txt)))

# Both timers against sign-off at the released period, every level, mode and
# corner that sign-off timed
GRADE_AGAINST := $(GRADE_CLASSES)/against_signoff.txt

$(GRADE_AGAINST): $(foreach timer,$(GRADE_LEVEL_TIMERS),$(call grade_summaries,$(GRADE_RELEASED_PERIOD),slice top,$(timer))) \
        $(GRADE_DIR)/against_signoff.py
	@rm -f $@
	@status=0; \
	for timer in $(GRADE_LEVEL_TIMERS); do \
	    for run in $(foreach level,slice top,$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(level)_$(mode)_$(corner)))); do \
	        level=$${run%%_*}; rest=$${run#*_}; \
	        signoff_run=$$( [ $$level = slice ] && echo $(GRADE_SLICE_RUN) || echo $(GRADE_TOP_RUN) ); \
	        python3 $(GRADE_DIR)/against_signoff.py $(GRADE_BOUND_PS) "$$timer $$run" \
	            $(GRADE_RUNS)/$(GRADE_RELEASED_PERIOD)/$$timer/$$run $$signoff_run/timing/$${rest%_*}/$${rest#*_} \
	            >> $@.part || status=1; \
	    done; \
	done; \
	cat $@.part; mv $@.part $@; \
	exit $$status

grade-against: $(GRADE_AGAINST)

# Slice input budgets derived from the top's side, and the slice at FF with
# the derived minimum budgets
GRADE_BUDGETS := $(GRADE_CLASSES)/budgets

$(GRADE_BUDGETS)/derived_min.sdc: $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_SS/summary.txt \
        $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_FF/summary.txt $(GRADE_DIR)/derive_budgets.py
	@mkdir -p $(@D)
	python3 $(GRADE_DIR)/derive_budgets.py --slice-late $(GRADE_RUNS)/$(GRADE_PERIOD)/openroad/slice_func_SS/ports.tsv \
	    --flat-late $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_SS/ports.tsv \
	    --slice-early $(GRADE_RUNS)/$(GRADE_PERIOD)/openroad/slice_func_FF/ports.tsv \
	    --flat-early $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_FF/ports.tsv \
	    --table $(GRADE_BUDGETS)/budgets.tsv --sdc $@ | tee $(GRADE_BUDGETS)/budgets.txt

GRADE_DERIVED_RUN := $(GRADE_BUDGETS)/slice_func_FF
$(eval $(call grade_session,$(GRADE_DERIVED_RUN),$(GRADE_PERIOD),openroad,slice,func,FF,$(GRADE_BUDGETS)/derived_min.sdc,$(GRADE_WIDE_HOLD_KEEP)))

# What the derived budgets give back of the beat's setup, through the hold
# buffers that the released 10 ps minimum put on its paths, with and without
# the slice flow's hold margin kept
GRADE_HOLD_MARGIN := 15

$(GRADE_BUDGETS)/hold_room.txt: $(GRADE_DERIVED_RUN)/summary.txt $(GRADE_DIR)/hold_room.py
	python3 $(GRADE_DIR)/hold_room.py --setup $(GRADE_RUNS)/$(GRADE_PERIOD)/openroad/slice_func_SS/endpoints.tsv \
	    --flat-setup $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_SS/endpoints.tsv \
	    --released-hold $(GRADE_RUNS)/$(GRADE_PERIOD)/openroad/slice_func_FF/endpoints.tsv \
	    --derived-hold $(GRADE_DERIVED_RUN)/endpoints.tsv \
	    --flat-hold $(GRADE_RUNS)/$(GRADE_PERIOD)/sta/flat_func_FF/endpoints.tsv --keep $(GRADE_HOLD_MARGIN) > $@.part
	@mv $@.part $@
	@cat $@

# Classes of the endpoints at the released and the grade's period
define grade_table
$(GRADE_CLASSES)/classes_$(1).txt: $(call grade_summaries,$(1),slice top,openroad) \
        $(call grade_summaries,$(1),flat,sta) $(GRADE_DIR)/classes.py
	python3 $(GRADE_DIR)/classes.py --runs $(GRADE_RUNS)/$(1) --table $(GRADE_CLASSES)/classes_$(1).tsv > $$@.part; \
	    status=$$$$?; cat $$@.part; mv $$@.part $$@; exit $$$$status
endef
$(foreach period,$(GRADE_RELEASED_PERIOD) $(GRADE_PERIOD),$(eval $(call grade_table,$(period))))

grade-classes: $(GRADE_AGAINST) $(foreach period,$(GRADE_RELEASED_PERIOD) $(GRADE_PERIOD),$(GRADE_CLASSES)/classes_$(period).txt) \
        $(GRADE_BUDGETS)/hold_room.txt

# Slice input budgets derived again from the grade's own layouts
# The sessions time the grade's sign-off runs at 666 ps, each level with the
# constraints that its sign-off configuration lists for the mode. Those paths
# count from the configuration's project root, so the configurations of a
# release clone give that clone's constraints.
GRADE_OWN_SLICE_RUN ?= build/signoff/lrm_slice_1500
GRADE_OWN_TOP_RUN ?= build/signoff/lrm_top_1500
GRADE_OWN_SLICE_VIEWS ?= build/grade_1500/slice/views
GRADE_OWN_SLICE_CONFIG ?= signoff/lrm_slice_1500.toml
GRADE_OWN_TOP_CONFIG ?= signoff/lrm_top_1500.toml
GRADE_OWN ?= build/grade_1500/budgets
GRADE_OWN_RUNS := $(GRADE_OWN)/runs

$(GRADE_OWN)/sdc/slice_%.txt: $(GRADE_OWN_SLICE_CONFIG) $(wildcard $(dir $(GRADE_OWN_SLICE_CONFIG))../constraints/*.sdc) \
        $(GRADE_DIR)/mode_sdc.py
	@mkdir -p $(@D)
	python3 $(GRADE_DIR)/mode_sdc.py $(GRADE_OWN_SLICE_CONFIG) $* > $@.part
	@mv $@.part $@

$(GRADE_OWN)/sdc/top_%.txt: $(GRADE_OWN_TOP_CONFIG) $(wildcard $(dir $(GRADE_OWN_TOP_CONFIG))../constraints/*.sdc) \
        $(GRADE_DIR)/mode_sdc.py
	@mkdir -p $(@D)
	python3 $(GRADE_DIR)/mode_sdc.py $(GRADE_OWN_TOP_CONFIG) $* > $@.part
	@mv $@.part $@

$(GRADE_OWN)/seq/stamp: flow/common/seq_views.sh
	bash flow/common/seq_views.sh $(@D)
	@touch $@

# $(call grade_own_session,FOLDER,TIMER,LEVEL,MODE,CORNER,EXTRA_SDC,HOLD_KEEP):
# one session on the grade's own layouts, as grade_session above
define grade_own_session
$(1)/summary.txt: $(GRADE_OWN)/sdc/$(if $(filter slice,$(3)),slice,top)_$(4).txt $(GRADE_OWN)/seq/stamp $(GRADE_SCRIPTS) $(6) \
        $(if $(filter flat,$(3)),$(GRADE_OWN_RUNS)/openroad/slice_$(4)_$(5)/summary.txt)
	@mkdir -p $$(@D)
	@rm -f $$@
	GRADE_LEVEL=$(3) GRADE_MODE=$(4) GRADE_CORNER=$(5) GRADE_OUT=$$(@D) \
	GRADE_SDC_LIST=$(GRADE_OWN)/sdc/$(if $(filter slice,$(3)),slice,top)_$(4).txt GRADE_SEQ_VIEWS=$(GRADE_OWN)/seq GRADE_EXTRA_SDC=$(6) \
	GRADE_SLICE=$(GRADE_OWN_SLICE_RUN) GRADE_TOP=$(GRADE_OWN_TOP_RUN) GRADE_SLICE_VIEWS=$(GRADE_OWN_SLICE_VIEWS) \
	GRADE_SETUP_KEEP=$(GRADE_SETUP_KEEP) GRADE_HOLD_KEEP=$(or $(strip $(7)),$(GRADE_HOLD_KEEP)) \
	GRADE_PORTS=$(if $(filter flat,$(3)),$(GRADE_OWN_RUNS)/openroad/slice_$(4)_$(5)/ports.tsv) \
	    $$(call grade_timer,$(2),$(GRADE_DIR)/endpoints.tcl) > $$(@D)/session.log 2>&1 || { tail -n 5 $$(@D)/session.log; exit 1; }
	@sed -n 1,4p $$@
endef

$(foreach corner,$(GRADE_CORNERS),\
  $(eval $(call grade_own_session,$(GRADE_OWN_RUNS)/openroad/slice_func_$(corner),openroad,slice,func,$(corner),,\
    $(if $(filter FF,$(corner)),$(GRADE_WIDE_HOLD_KEEP))))\
  $(eval $(call grade_own_session,$(GRADE_OWN_RUNS)/sta/flat_func_$(corner),sta,flat,func,$(corner),,\
    $(if $(filter FF,$(corner)),$(GRADE_WIDE_HOLD_KEEP)))))

# The slice's sessions against its sign-off run, which read the same files
$(GRADE_OWN)/against_signoff.txt: $(foreach corner,$(GRADE_CORNERS),$(GRADE_OWN_RUNS)/openroad/slice_func_$(corner)/summary.txt) \
        $(GRADE_DIR)/against_signoff.py
	@rm -f $@ $@.part
	@status=0; \
	for corner in $(GRADE_CORNERS); do \
	    python3 $(GRADE_DIR)/against_signoff.py $(GRADE_BOUND_PS) "openroad slice_func_$$corner" \
	        $(GRADE_OWN_RUNS)/openroad/slice_func_$$corner $(GRADE_OWN_SLICE_RUN)/timing/func/$$corner >> $@.part || status=1; \
	done; \
	cat $@.part; \
	[ $$status -eq 0 ] && mv $@.part $@

$(GRADE_OWN)/derived_min.sdc: $(foreach corner,$(GRADE_CORNERS),$(GRADE_OWN_RUNS)/sta/flat_func_$(corner)/summary.txt) \
        $(GRADE_DIR)/derive_budgets.py
	@rm -f $@
	@python3 $(GRADE_DIR)/derive_budgets.py --slice-late $(GRADE_OWN_RUNS)/openroad/slice_func_SS/ports.tsv \
	    --flat-late $(GRADE_OWN_RUNS)/sta/flat_func_SS/ports.tsv \
	    --slice-early $(GRADE_OWN_RUNS)/openroad/slice_func_FF/ports.tsv \
	    --flat-early $(GRADE_OWN_RUNS)/sta/flat_func_FF/ports.tsv \
	    --table $(GRADE_OWN)/budgets.tsv --sdc $@ > $(GRADE_OWN)/budgets.txt; \
	    status=$$?; cat $(GRADE_OWN)/budgets.txt; exit $$status

# The slice at FF with the derived minimum budgets, and what they give back
# of the beat's setup through its hold buffers
GRADE_OWN_DERIVED_RUN := $(GRADE_OWN)/derived/slice_func_FF
$(eval $(call grade_own_session,$(GRADE_OWN_DERIVED_RUN),openroad,slice,func,FF,$(GRADE_OWN)/derived_min.sdc,$(GRADE_WIDE_HOLD_KEEP)))

$(GRADE_OWN)/hold_room.txt: $(GRADE_OWN_DERIVED_RUN)/summary.txt $(GRADE_DIR)/hold_room.py
	@python3 $(GRADE_DIR)/hold_room.py --setup $(GRADE_OWN_RUNS)/openroad/slice_func_SS/endpoints.tsv \
	    --flat-setup $(GRADE_OWN_RUNS)/sta/flat_func_SS/endpoints.tsv \
	    --released-hold $(GRADE_OWN_RUNS)/openroad/slice_func_FF/endpoints.tsv \
	    --derived-hold $(GRADE_OWN_DERIVED_RUN)/endpoints.tsv \
	    --flat-hold $(GRADE_OWN_RUNS)/sta/flat_func_FF/endpoints.tsv --keep $(GRADE_HOLD_MARGIN) > $@.part; \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

grade-budgets: $(GRADE_OWN)/against_signoff.txt $(GRADE_OWN)/hold_room.txt

# Static drop of the released top at the grade's clock and SRAM powers, from
# a scratch copy of its sign-off configuration
GRADE_SRAM_MW := 3.22
GRADE_RELEASED_SRAM_MW := 3.0

grade-ir: $(GRADE_CLASSES)/sdc/$(GRADE_PERIOD)/stamp
	python3 $(GRADE_DIR)/ir_config.py --release $(GRADE_RELEASE) --slice-report $(GRADE_SLICE_RUN)/report.json \
	    --sdc $(GRADE_CLASSES)/sdc/$(GRADE_PERIOD) --released-ps $(GRADE_RELEASED_PERIOD) --grade-ps $(GRADE_PERIOD) \
	    --released-sram-mw $(GRADE_RELEASED_SRAM_MW) --sram-mw $(GRADE_SRAM_MW) --out $(GRADE_CLASSES)/ir_config
	$(call signoff_run,$(GRADE_CLASSES)/ir_config/lrm_top.toml,--only ir --out $(GRADE_IR)) > $(GRADE_CLASSES)/ir.log 2>&1; \
	    status=$$?; tail -n 3 $(GRADE_CLASSES)/ir.log; \
	    python3 $(GRADE_DIR)/ir_summary.py $(GRADE_IR) | tee $(GRADE_CLASSES)/drop.txt && exit $$status
