# Hand-off views of each revision: GDS, netlists, LEF, Liberty, SPEF, SDC,
# pin order and the reports behind the integration notes
# Included by the root Makefile after tools/tools.mk.

HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE_base ?= build/slice/final
HANDOFF_TOP_base ?= build/top/final
HANDOFF_SLICE_eco ?= build/eco/slice/final
HANDOFF_TOP_eco ?= build/eco/top/final
HANDOFF_ECO_READY := $(and $(wildcard $(HANDOFF_SLICE_eco)/lrm_slice.odb),$(wildcard $(HANDOFF_TOP_eco)/lrm_top.odb))

# The 1.5 GHz grade of the base revision, whose sessions read the grade's
# constraints file ahead of each mode file
HANDOFF_SLICE_grade_1500 ?= build/grade_1500/slice/final
HANDOFF_TOP_grade_1500 ?= build/grade_1500/top/final
HANDOFF_GRADE_grade_1500 := 1500
HANDOFF_GRADE_READY := $(and $(wildcard $(HANDOFF_SLICE_grade_1500)/lrm_slice.odb),$(wildcard $(HANDOFF_TOP_grade_1500)/lrm_top.odb))

REVISION ?= base $(if $(HANDOFF_ECO_READY),eco) $(if $(HANDOFF_GRADE_READY),grade_1500)

# Sign-off runs of each level, whose parasitics the timing views carry, whose
# worst slack the SDC check compares with, and whose drop analyses give the
# chip's share of the drop. Each run must be finished and of the revision's
# layout.
HANDOFF_SIGNOFF_TOP_base ?= build/signoff/lrm_top
HANDOFF_SIGNOFF_SLICE_base ?= build/signoff/lrm_slice
HANDOFF_SIGNOFF_TOP_eco ?= build/signoff/lrm_top-eco
HANDOFF_SIGNOFF_SLICE_eco ?= build/signoff/lrm_slice-eco
HANDOFF_SIGNOFF_TOP_grade_1500 ?= build/signoff/lrm_top_1500
HANDOFF_SIGNOFF_SLICE_grade_1500 ?= build/signoff/lrm_slice_1500

.PHONY: handoff handoff-views pin-order-doc

# Each revision is made by a make of its own, from its two final folders
handoff:
	$(foreach revision,$(REVISION),\
	    $(if $(HANDOFF_SLICE_$(revision)),,$(error handoff: no folders for revision '$(revision)'))\
	    $(MAKE) --no-print-directory handoff-views HANDOFF_SLICE=$(HANDOFF_SLICE_$(revision)) \
	        HANDOFF_TOP=$(HANDOFF_TOP_$(revision)) HANDOFF_OUT=$(HANDOFF_DIR)/$(revision) \
	        HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP_$(revision)) HANDOFF_SIGNOFF_SLICE=$(HANDOFF_SIGNOFF_SLICE_$(revision)) \
	        $(if $(HANDOFF_GRADE_$(revision)),GRADE=$(HANDOFF_GRADE_$(revision))) &&) true

# One revision
# HANDOFF_SLICE and HANDOFF_TOP hold the final databases, DEF, GDS of each
# level, HANDOFF_OUT receives the views. logs/ and work/ in it are not
# delivered.
HANDOFF_SLICE ?= $(HANDOFF_SLICE_base)
HANDOFF_TOP ?= $(HANDOFF_TOP_base)
HANDOFF_OUT ?= $(HANDOFF_DIR)/base
HANDOFF_SIGNOFF_TOP ?= $(HANDOFF_SIGNOFF_TOP_base)
HANDOFF_SIGNOFF_SLICE ?= $(HANDOFF_SIGNOFF_SLICE_base)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := slice top
HANDOFF_PIN_DOC ?= doc/pin_order

HANDOFF_VIEWS := $(HANDOFF_OUT)/gds/lrm_slice.gds $(HANDOFF_OUT)/gds/lrm_top.gds \
    $(foreach level,$(HANDOFF_LEVELS),\
        $(HANDOFF_OUT)/netlist/lrm_$(level).v $(HANDOFF_OUT)/netlist/lrm_$(level)_power.v $(HANDOFF_OUT)/lef/lrm_$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/lrm_$(level)_$(corner).lib $(HANDOFF_OUT)/spef/lrm_$(level)_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/lrm_$(level)_$(mode).sdc \
            $(foreach corner,SS FF,$(HANDOFF_OUT)/reports/sdc_check_lrm_$(level)_$(mode)_$(corner).txt)) \
        $(foreach corner,SS FF,$(HANDOFF_OUT)/reports/clocks_lrm_$(level)_$(corner).txt) \
        $(HANDOFF_OUT)/pins/lrm_$(level).csv $(HANDOFF_OUT)/pins/lrm_$(level).rst $(HANDOFF_OUT)/reports/pin_order_doc_lrm_$(level).txt) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/reports/straps_lrm_$(level).txt \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/reports/liberty_arcs_lrm_$(level)_$(corner).txt)) \
    $(HANDOFF_OUT)/reports/scan_chains.txt \
    $(if $(HANDOFF_SIGNOFF_TOP),$(HANDOFF_OUT)/reports/ir_share.txt)

handoff-views: $(HANDOFF_OUT)/MANIFEST.txt

# The layout sessions run beside other work on the machine
$(HANDOFF_OUT)/%: PNR_THREADS = 4

HANDOFF_TCL := flow/handoff/libraries.tcl
HANDOFF_SDC_slice := $(wildcard constraints/lrm_slice_*.sdc) $(GRADE_SDC) flow/common/grade.tcl
HANDOFF_SDC_top := $(wildcard constraints/lrm_top_*.sdc) $(GRADE_SDC) flow/common/grade.tcl

# $(call handoff_step,NAME,OUTPUTS,COMMAND): COMMAND with its output in
# logs/NAME.log and its time in logs/times.txt. OUTPUTS are removed first, and
# again if the command fails, so that no half-written view stays behind.
define handoff_step
@mkdir -p $(HANDOFF_OUT)/logs $(sort $(dir $(2)))
@echo "handoff $(notdir $(HANDOFF_OUT)): $(1)"
@rm -f $(2); start=$$(date +%s); ( $(3) ) > $(HANDOFF_OUT)/logs/$(1).log 2>&1; status=$$?; \
    echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(HANDOFF_OUT)/logs/times.txt; \
    if [ $$status -ne 0 ]; then tail -n 15 $(HANDOFF_OUT)/logs/$(1).log; rm -f $(2); exit $$status; fi
endef

# Inputs
# The final folders are taken as they stand, and the hand-off never rebuilds
# a level. Each input has a record of its path, size and time, which changes
# only when the input does, and the views depend on the records.
HANDOFF_INPUT := $(HANDOFF_OUT)/work/inputs
.PHONY: handoff-always
handoff-always:

define handoff_input
@mkdir -p $(@D)
@test -f $(1) || { echo "handoff: $(1) does not exist"; exit 1; }
@echo "$(1) $$(stat -c '%s %Y' $(1))" | cmp -s - $@ || echo "$(1) $$(stat -c '%s %Y' $(1))" > $@
endef

# Records and references stay, so that make does not take them for
# intermediate files
HANDOFF_SIGNOFF_FILES := report.json layout/final.def $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef)
.SECONDARY: $(addprefix $(HANDOFF_INPUT)/,$(foreach level,$(HANDOFF_LEVELS),lrm_$(level).odb lrm_$(level).def lrm_$(level).gds \
        $(addprefix signoff_$(level)/,$(HANDOFF_SIGNOFF_FILES)))) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/work/signoff_lrm_$(level).txt \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/work/lrm_$(level)_$(mode)_reference.txt))

$(HANDOFF_INPUT)/lrm_slice.%: handoff-always
	$(call handoff_input,$(HANDOFF_SLICE)/lrm_slice.$*)

$(HANDOFF_INPUT)/lrm_top.%: handoff-always
	$(call handoff_input,$(HANDOFF_TOP)/lrm_top.$*)

$(HANDOFF_INPUT)/signoff_slice/%: handoff-always
	$(call handoff_input,$(HANDOFF_SIGNOFF_SLICE)/$*)

$(HANDOFF_INPUT)/signoff_top/%: handoff-always
	$(call handoff_input,$(HANDOFF_SIGNOFF_TOP)/$*)

# Sign-off runs
# Each is refused unless it is finished and of the revision's DEF. The record
# holds the DEF's checksum and the run's worst slack.
HANDOFF_SIGNOFF_slice = $(HANDOFF_SIGNOFF_SLICE)
HANDOFF_SIGNOFF_top = $(HANDOFF_SIGNOFF_TOP)
HANDOFF_LAYOUT_slice = $(HANDOFF_SLICE)
HANDOFF_LAYOUT_top = $(HANDOFF_TOP)

$(HANDOFF_OUT)/work/signoff_lrm_%.txt: $(addprefix $(HANDOFF_INPUT)/signoff_%/,$(HANDOFF_SIGNOFF_FILES)) $(HANDOFF_INPUT)/lrm_%.def \
        flow/handoff/signoff_run.py
	$(call handoff_step,signoff_run_$*,$@,python3 flow/handoff/signoff_run.py $(HANDOFF_SIGNOFF_$*) $(HANDOFF_LAYOUT_$*)/lrm_$*.def lrm_$* $@)

# GDS, the top's merged with the slice's, as the flows streamed them
$(HANDOFF_OUT)/gds/lrm_slice.gds: $(HANDOFF_INPUT)/lrm_slice.gds
	$(call handoff_step,gds_slice,$@,cp $(HANDOFF_SLICE)/lrm_slice.gds $@)

$(HANDOFF_OUT)/gds/lrm_top.gds: $(HANDOFF_INPUT)/lrm_top.gds
	$(call handoff_step,gds_top,$@,cp $(HANDOFF_TOP)/lrm_top.gds $@)

# Netlists and abstracts, a session a level
$(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/netlist/lrm_slice_power.v $(HANDOFF_OUT)/lef/lrm_slice.lef &: \
        $(HANDOFF_INPUT)/lrm_slice.odb flow/handoff/layout_views.tcl $(HANDOFF_TCL)
	$(call handoff_step,layout_views_slice,$(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/netlist/lrm_slice_power.v $(HANDOFF_OUT)/lef/lrm_slice.lef,\
	    HANDOFF_LEVEL=slice HANDOFF_DB=$(HANDOFF_SLICE)/lrm_slice.odb HANDOFF_OUT=$(HANDOFF_OUT) $(call pnr_run,flow/handoff/layout_views.tcl))

$(HANDOFF_OUT)/netlist/lrm_top.v $(HANDOFF_OUT)/netlist/lrm_top_power.v $(HANDOFF_OUT)/lef/lrm_top.lef &: \
        $(HANDOFF_INPUT)/lrm_top.odb flow/handoff/layout_views.tcl $(HANDOFF_TCL)
	$(call handoff_step,layout_views_top,$(HANDOFF_OUT)/netlist/lrm_top.v $(HANDOFF_OUT)/netlist/lrm_top_power.v $(HANDOFF_OUT)/lef/lrm_top.lef,\
	    HANDOFF_LEVEL=top HANDOFF_DB=$(HANDOFF_TOP)/lrm_top.odb HANDOFF_OUT=$(HANDOFF_OUT) $(call pnr_run,flow/handoff/layout_views.tcl))

# Liberty and SPEF, a session a level and corner, on the parasitics of the
# level's sign-off run. The top's Liberty is written with the slice's view of
# the same corner.
$(HANDOFF_OUT)/lib/lrm_slice_%.lib $(HANDOFF_OUT)/spef/lrm_slice_%.spef &: \
        $(HANDOFF_INPUT)/lrm_slice.odb $(HANDOFF_OUT)/work/signoff_lrm_slice.txt $(HANDOFF_INPUT)/signoff_slice/parasitics/%.spef \
        flow/handoff/timing_views.tcl $(HANDOFF_TCL) $(HANDOFF_SDC_slice)
	$(call handoff_step,timing_views_slice_$*,$(HANDOFF_OUT)/lib/lrm_slice_$*.lib $(HANDOFF_OUT)/spef/lrm_slice_$*.spef,\
	    HANDOFF_LEVEL=slice HANDOFF_DB=$(HANDOFF_SLICE)/lrm_slice.odb HANDOFF_OUT=$(HANDOFF_OUT) CORNER=$* \
	    HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_SLICE)/parasitics/$*.spef HANDOFF_SIGNOFF_RECORD=$(HANDOFF_OUT)/work/signoff_lrm_slice.txt \
	    $(call pnr_run,flow/handoff/timing_views.tcl))

$(HANDOFF_OUT)/lib/lrm_top_%.lib $(HANDOFF_OUT)/spef/lrm_top_%.spef &: \
        $(HANDOFF_INPUT)/lrm_top.odb $(HANDOFF_OUT)/work/signoff_lrm_top.txt $(HANDOFF_INPUT)/signoff_top/parasitics/%.spef \
        $(HANDOFF_OUT)/lib/lrm_slice_%.lib flow/handoff/timing_views.tcl $(HANDOFF_TCL) $(HANDOFF_SDC_top)
	$(call handoff_step,timing_views_top_$*,$(HANDOFF_OUT)/lib/lrm_top_$*.lib $(HANDOFF_OUT)/spef/lrm_top_$*.spef,\
	    HANDOFF_LEVEL=top HANDOFF_DB=$(HANDOFF_TOP)/lrm_top.odb HANDOFF_OUT=$(HANDOFF_OUT) CORNER=$* \
	    HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF_TOP)/parasitics/$*.spef HANDOFF_SIGNOFF_RECORD=$(HANDOFF_OUT)/work/signoff_lrm_top.txt \
	    $(call pnr_run,flow/handoff/timing_views.tcl))

comma := ,

# Combinational arcs between ports in each Liberty view, and the supply
# straps of each final DEF, for the integration notes
$(HANDOFF_OUT)/reports/liberty_arcs_lrm_%.txt: $(HANDOFF_OUT)/lib/lrm_%.lib flow/handoff/liberty_arcs.py
	$(call handoff_step,liberty_arcs_$*,$@,python3 flow/handoff/liberty_arcs.py $< $@)

$(HANDOFF_OUT)/reports/straps_lrm_top.txt: $(HANDOFF_INPUT)/lrm_top.def flow/handoff/straps.py
	$(call handoff_step,straps_top,$@,python3 flow/handoff/straps.py $(HANDOFF_TOP)/lrm_top.def $@)

$(HANDOFF_OUT)/reports/straps_lrm_slice.txt: $(HANDOFF_INPUT)/lrm_slice.def flow/handoff/straps.py
	$(call handoff_step,straps_slice,$@,python3 flow/handoff/straps.py $(HANDOFF_SLICE)/lrm_slice.def $@ --layers M5$(comma)M6)

# Delivered SDC, a session a level and mode on the final netlist at SS, and
# its check in a fresh session at SS and at FF. These sessions run in the
# timer that sign-off runs, because the layout tool's timer reads some arcs
# and the mean clock arrival differently, and the check must tell the views
# apart from the timers.
HANDOFF_NETLIST_slice = $(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/spef/lrm_slice_$(1).spef
HANDOFF_NETLIST_top = $(HANDOFF_OUT)/netlist/lrm_top.v $(HANDOFF_OUT)/spef/lrm_top_$(1).spef $(HANDOFF_OUT)/lib/lrm_slice_$(1).lib \
    $(HANDOFF_OUT)/lef/lrm_slice.lef
HANDOFF_SESSION := flow/handoff/netlist_session.tcl $(HANDOFF_TCL) $(HANDOFF_OUT)/work/seq/views.txt

$(HANDOFF_OUT)/work/seq/views.txt: flow/common/seq_views.sh
	$(call handoff_step,seq_views,$@,flow/common/seq_views.sh $(HANDOFF_OUT)/work/seq > $@)

define handoff_sdc_rules
$(HANDOFF_OUT)/sdc/lrm_$(1)_%.sdc $(HANDOFF_OUT)/work/lrm_$(1)_%_reference.txt &: \
        $(call HANDOFF_NETLIST_$(1),SS) $(HANDOFF_SDC_$(1)) flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	$$(call handoff_step,sdc_$(1)_$$*,$(HANDOFF_OUT)/sdc/lrm_$(1)_$$*.sdc $(HANDOFF_OUT)/work/lrm_$(1)_$$*_reference.txt,\
	    HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_OUT) MODE=$$* $$(call sta_run,flow/handoff/sdc.tcl))
endef

define handoff_sdc_check_rule
$(HANDOFF_OUT)/reports/sdc_check_lrm_$(1)_$(2)_$(3).txt: $(HANDOFF_OUT)/sdc/lrm_$(1)_$(2).sdc $(HANDOFF_OUT)/work/lrm_$(1)_$(2)_reference.txt \
        $(HANDOFF_OUT)/work/signoff_lrm_$(1).txt flow/handoff/sdc_check.tcl $(call HANDOFF_NETLIST_$(1),$(3)) $(HANDOFF_SESSION)
	$$(call handoff_step,sdc_check_$(1)_$(2)_$(3),$$@,HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SDC=$$< MODE=$(2) CORNER=$(3) \
	    HANDOFF_REFERENCE=$(HANDOFF_OUT)/work/lrm_$(1)_$(2)_reference.txt HANDOFF_SIGNOFF_RECORD=$(HANDOFF_OUT)/work/signoff_lrm_$(1).txt \
	    HANDOFF_REPORT=$$@ $$(call sta_run,flow/handoff/sdc_check.tcl))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rules,$(level))) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner))))))

# Check of any SDC against a mode's reference and sign-off's figures, for a
# file given by hand:
#   make handoff-sdc-check HANDOFF_CHECK_SDC=FILE HANDOFF_CHECK_LEVEL=top HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=SS
HANDOFF_CHECK_CORNER ?= SS
.PHONY: handoff-sdc-check
handoff-sdc-check: PNR_THREADS = 4
handoff-sdc-check: $(HANDOFF_OUT)/work/lrm_$(HANDOFF_CHECK_LEVEL)_$(HANDOFF_CHECK_MODE)_reference.txt \
        $(HANDOFF_OUT)/work/signoff_lrm_$(HANDOFF_CHECK_LEVEL).txt
	HANDOFF_LEVEL=$(HANDOFF_CHECK_LEVEL) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SDC=$(HANDOFF_CHECK_SDC) HANDOFF_REFERENCE=$< \
	    MODE=$(HANDOFF_CHECK_MODE) CORNER=$(HANDOFF_CHECK_CORNER) HANDOFF_SIGNOFF_RECORD=$(word 2,$^) \
	    HANDOFF_REPORT=$(HANDOFF_OUT)/work/sdc_check_by_hand.txt $(call sta_run,flow/handoff/sdc_check.tcl)

# Clock latency at SS and FF, the top's with its slices read flat
$(HANDOFF_OUT)/reports/clocks_lrm_slice_%.txt: $(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/spef/lrm_slice_%.spef $(HANDOFF_OUT)/sdc/lrm_slice_func.sdc \
        flow/handoff/clocks.tcl $(HANDOFF_SESSION)
	$(call handoff_step,clocks_slice_$*,$@,HANDOFF_LEVEL=slice HANDOFF_OUT=$(HANDOFF_OUT) CORNER=$* $(call pnr_run,flow/handoff/clocks.tcl))

$(HANDOFF_OUT)/reports/clocks_lrm_top_%.txt: $(HANDOFF_OUT)/netlist/lrm_top.v $(HANDOFF_OUT)/spef/lrm_top_%.spef $(HANDOFF_OUT)/sdc/lrm_top_func.sdc \
        $(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/spef/lrm_slice_%.spef flow/handoff/clocks.tcl $(HANDOFF_TCL)
	$(call handoff_step,clocks_top_$*,$@,HANDOFF_LEVEL=top HANDOFF_OUT=$(HANDOFF_OUT) CORNER=$* $(call pnr_run,flow/handoff/clocks.tcl))

# Pin order of every edge, from the final DEF, and its match with the
# committed tables of the documents. Pins are frozen for the ECO, so both
# revisions must match them.
$(HANDOFF_OUT)/pins/lrm_slice.csv $(HANDOFF_OUT)/pins/lrm_slice.rst &: $(HANDOFF_INPUT)/lrm_slice.def flow/handoff/pin_order.py
	$(call handoff_step,pins_slice,$(HANDOFF_OUT)/pins/lrm_slice.csv $(HANDOFF_OUT)/pins/lrm_slice.rst,\
	    python3 flow/handoff/pin_order.py $(HANDOFF_SLICE)/lrm_slice.def $(HANDOFF_OUT)/pins/lrm_slice.csv $(HANDOFF_OUT)/pins/lrm_slice.rst)

$(HANDOFF_OUT)/pins/lrm_top.csv $(HANDOFF_OUT)/pins/lrm_top.rst &: $(HANDOFF_INPUT)/lrm_top.def flow/handoff/pin_order.py
	$(call handoff_step,pins_top,$(HANDOFF_OUT)/pins/lrm_top.csv $(HANDOFF_OUT)/pins/lrm_top.rst,\
	    python3 flow/handoff/pin_order.py $(HANDOFF_TOP)/lrm_top.def $(HANDOFF_OUT)/pins/lrm_top.csv $(HANDOFF_OUT)/pins/lrm_top.rst)

$(HANDOFF_OUT)/reports/pin_order_doc_%.txt: $(HANDOFF_OUT)/pins/%.rst $(HANDOFF_PIN_DOC)/%.rst
	$(call handoff_step,pin_order_doc_$*,$@,\
	    { echo "# generated by flow/handoff/handoff.mk"; \
	      if diff -q $(HANDOFF_PIN_DOC)/$*.rst $<; then echo "pin order doc: PASS $* matches $(HANDOFF_PIN_DOC)/$*.rst"; \
	      else echo "pin order doc: FAIL $* differs from $(HANDOFF_PIN_DOC)/$*.rst"; exit 1; fi; } > $@; status=$$?; cat $@; exit $$status)

# The committed tables, from the base revision
pin-order-doc:
	@mkdir -p $(HANDOFF_PIN_DOC) $(HANDOFF_DIR)/doc
	python3 flow/handoff/pin_order.py $(HANDOFF_SLICE_base)/lrm_slice.def $(HANDOFF_DIR)/doc/lrm_slice.csv $(HANDOFF_PIN_DOC)/lrm_slice.rst
	python3 flow/handoff/pin_order.py $(HANDOFF_TOP_base)/lrm_top.def $(HANDOFF_DIR)/doc/lrm_top.csv $(HANDOFF_PIN_DOC)/lrm_top.rst

# Scan chains, traced through both netlists
$(HANDOFF_OUT)/reports/scan_chains.txt: $(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/netlist/lrm_top.v flow/handoff/scan_chains.py
	$(call handoff_step,scan_chains,$@,python3 flow/handoff/scan_chains.py $(HANDOFF_OUT)/netlist/lrm_slice.v $(HANDOFF_OUT)/netlist/lrm_top.v $@)

# Drop of the whole block per rail, from the sign-off runs of both levels
HANDOFF_IR_RUNS = $(foreach net,VDD VSS,$(HANDOFF_SIGNOFF_TOP)/ir/$(net).voltage.csv $(HANDOFF_SIGNOFF_SLICE)/ir/$(net).log)

$(HANDOFF_OUT)/reports/ir_share.txt: $(HANDOFF_IR_RUNS) $(HANDOFF_INPUT)/lrm_top.def $(HANDOFF_INPUT)/lrm_slice.def flow/handoff/ir_share.py
	$(call handoff_step,ir_share,$@,python3 flow/handoff/ir_share.py $(HANDOFF_SIGNOFF_TOP) $(HANDOFF_SIGNOFF_SLICE) \
	    $(HANDOFF_TOP)/lrm_top.def $(HANDOFF_SLICE)/lrm_slice.def $@)

# Contents, with a checksum of each delivered file
$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_VIEWS)
	$(call handoff_step,manifest,$@,\
	    { echo "# generated by flow/handoff/handoff.mk from $(HANDOFF_SLICE) and $(HANDOFF_TOP)"; \
	      echo "# parasitics and slack figures from the sign-off runs in $(HANDOFF_SIGNOFF_SLICE) and $(HANDOFF_SIGNOFF_TOP)"; \
	      cd $(HANDOFF_OUT) && find gds netlist lef lib spef sdc pins reports -type f | sort | xargs sha256sum; } > $@)
	@cat $(HANDOFF_OUT)/logs/times.txt

# Arc-by-arc comparison of one revision's Liberty views with another's, each
# level and corner, into the compared revision's reports. Both revisions'
# views must be made first; no view is rebuilt here:
#   make handoff-compare COMPARE_REVISION=grade_1500 COMPARE_BASE=base
COMPARE_REVISION ?= grade_1500
COMPARE_BASE ?= base
.PHONY: handoff-compare
handoff-compare:
	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	    old=$(HANDOFF_DIR)/$(COMPARE_BASE)/lib/lrm_$${level}_$${corner}.lib; \
	    new=$(HANDOFF_DIR)/$(COMPARE_REVISION)/lib/lrm_$${level}_$${corner}.lib; \
	    report=$(HANDOFF_DIR)/$(COMPARE_REVISION)/reports/liberty_compare_lrm_$${level}_$${corner}.txt; \
	    for view in $$old $$new; do test -f $$view || { echo "handoff-compare: $$view does not exist"; exit 1; }; done; \
	    rm -f $$report; \
	    python3 flow/handoff/liberty_compare.py $$old $$new $$report > /dev/null || { rm -f $$report; exit 1; }; \
	    echo "handoff-compare: $$report"; \
	done; done
