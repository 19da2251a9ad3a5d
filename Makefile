# Neligh-LRM build

SHELL := /bin/bash

# Grade
# Empty for the released 1.4 GHz grade. GRADE=1500 builds the 1.5 GHz grade
# in a folder of its own, and every stage reads the grade's constraints file
# ahead of the mode files.
GRADE ?=
BUILD := build$(if $(GRADE),/grade_$(GRADE))
GRADE_SDC := $(if $(GRADE),constraints/grade_$(GRADE).sdc)
ifneq ($(GRADE),)
export GRADE
export SLICE_BUILD_DIR = $(SLICE)
endif

# A grade's own RTL changes stand as patches in grades/GRADE/, applied to a
# copy of rtl/ in the grade's build folder, as the ECO's are
GRADE_PATCHES := $(if $(GRADE),$(sort $(wildcard grades/$(GRADE)/*.patch)))
GRADE_RTL_STAMP := $(BUILD)/src/applied
GRADE_RTL_DIR := $(if $(GRADE_PATCHES),$(BUILD)/src/rtl,rtl)

include tools/tools.mk
-include flow/top/top.mk

SLICE := $(BUILD)/slice
SLICE_STAMPS := $(SLICE)/stamps
SLICE_LOGS := $(SLICE)/logs

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-views slice-signoff \
        slice-check slice-early

# A stage runs only when the content of its inputs or its command changed. Its
# stamp holds the sum of both, and make's dates only decide when to look. The
# stamp lies in BUILD/LEVEL/stamps and the stage's log in BUILD/LEVEL/logs.
#
#   $(call stage,STAMP,INPUTS,OUTPUT,COMMAND)
define stage
@mkdir -p $(dir $(1)) $(dir $(1))../logs
@sum=$$( { sha256sum $(2); echo "$(4)"; } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1) ] && [ -f $(3) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
    echo "$(notdir $(1)): inputs unchanged"; \
    touch $(1); \
else \
    rm -f $(1); \
    echo "$(notdir $(1)): $(4)"; \
    $(4) && echo $$sum > $(1); \
fi
endef

# Slice synthesis
SLICE_RTL := rtl/common/lrm_pkg.sv $(filter-out rtl/common/lrm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/lrm_slice_func.sdc constraints/lrm_slice_shift.sdc constraints/lrm_slice_common.sdc $(GRADE_SDC)
SLICE_NETLIST := $(SLICE)/synth/lrm_slice.v

$(SLICE_STAMPS)/synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl
	$(call stage,$@,$^,$(SLICE_NETLIST),$(call synth_run,tools/synth_slice.tcl,$(SLICE)/synth LVT RVT) > $(SLICE_LOGS)/synth.log 2>&1)

slice-synth: $(SLICE_STAMPS)/synth

# Slice floorplan, power grid and scan swap
SLICE_SETUP := flow/slice/setup.tcl $(SLICE_SDC) $(PNR_HOOKS)

$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth flow/slice/floorplan.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE_NETLIST) $(filter-out $<,$^),$(SLICE)/1_floorplan.odb,$(call pnr_run,flow/slice/floorplan.tcl) > $(SLICE_LOGS)/floorplan.log 2>&1)

$(SLICE_STAMPS)/power: $(SLICE_STAMPS)/floorplan flow/slice/power.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/1_floorplan.odb $(filter-out $<,$^),$(SLICE)/2_power.odb,$(call pnr_run,flow/slice/power.tcl) > $(SLICE_LOGS)/power.log 2>&1)

$(SLICE_STAMPS)/scan_swap: $(SLICE_STAMPS)/power flow/slice/scan_swap.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/2_power.odb $(filter-out $<,$^),$(SLICE)/3_scan.odb,$(call pnr_run,flow/slice/scan_swap.tcl) > $(SLICE_LOGS)/scan_swap.log 2>&1)

slice-floorplan: $(SLICE_STAMPS)/scan_swap

# Slice placement
$(SLICE_STAMPS)/global_place: $(SLICE_STAMPS)/scan_swap flow/slice/global_place.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/3_scan.odb $(filter-out $<,$^),$(SLICE)/4_global.odb,$(call pnr_run,flow/slice/global_place.tcl) > $(SLICE_LOGS)/global_place.log 2>&1)

$(SLICE_STAMPS)/scan_stitch: $(SLICE_STAMPS)/global_place flow/slice/scan_stitch.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/4_global.odb $(filter-out $<,$^),$(SLICE)/5_stitch.odb,$(call pnr_run,flow/slice/scan_stitch.tcl) > $(SLICE_LOGS)/scan_stitch.log 2>&1)

$(SLICE_STAMPS)/repair: $(SLICE_STAMPS)/scan_stitch flow/slice/repair.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/5_stitch.odb $(filter-out $<,$^),$(SLICE)/6_repair.odb,$(call pnr_run,flow/slice/repair.tcl) > $(SLICE_LOGS)/repair.log 2>&1)

$(SLICE_STAMPS)/detail_place: $(SLICE_STAMPS)/repair flow/slice/detail_place.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/6_repair.odb $(filter-out $<,$^),$(SLICE)/7_place.odb,$(call pnr_run,flow/slice/detail_place.tcl) > $(SLICE_LOGS)/detail_place.log 2>&1)

slice-place: $(SLICE_STAMPS)/detail_place

# Slice clock tree and its repair
$(SLICE_STAMPS)/cts: $(SLICE_STAMPS)/detail_place flow/slice/cts.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/7_place.odb $(filter-out $<,$^),$(SLICE)/8_cts.odb,$(call pnr_run,flow/slice/cts.tcl) > $(SLICE_LOGS)/cts.log 2>&1)

$(SLICE_STAMPS)/cts_repair: $(SLICE_STAMPS)/cts flow/slice/cts_repair.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/8_cts.odb $(filter-out $<,$^),$(SLICE)/9_cts_repair.odb,$(call pnr_run,flow/slice/cts_repair.tcl) > $(SLICE_LOGS)/cts_repair.log 2>&1)

$(SLICE_STAMPS)/shift_hold: $(SLICE_STAMPS)/cts_repair flow/slice/shift_hold.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/9_cts_repair.odb $(filter-out $<,$^),$(SLICE)/10_shift_hold.odb,$(call pnr_run,flow/slice/shift_hold.tcl) > $(SLICE_LOGS)/shift_hold.log 2>&1)

slice-cts: $(SLICE_STAMPS)/shift_hold

# Slice routing, fill and the final database
$(SLICE_STAMPS)/global_route: $(SLICE_STAMPS)/shift_hold flow/slice/global_route.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/10_shift_hold.odb $(filter-out $<,$^),$(SLICE)/11_global_route.odb,$(call pnr_run,flow/slice/global_route.tcl) > $(SLICE_LOGS)/global_route.log 2>&1)

$(SLICE_STAMPS)/antenna: $(SLICE_STAMPS)/global_route flow/slice/antenna.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/11_global_route.odb $(filter-out $<,$^),$(SLICE)/12_antenna.odb,$(call pnr_run,flow/slice/antenna.tcl) > $(SLICE_LOGS)/antenna.log 2>&1)

$(SLICE_STAMPS)/detail_route: $(SLICE_STAMPS)/antenna flow/slice/detail_route.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/12_antenna.odb $(filter-out $<,$^),$(SLICE)/14_route_repair.odb,$(call pnr_run,flow/slice/detail_route.tcl) > $(SLICE_LOGS)/detail_route.log 2>&1)

$(SLICE_STAMPS)/fill: $(SLICE_STAMPS)/detail_route flow/slice/fill.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/14_route_repair.odb $(filter-out $<,$^),$(SLICE)/final/lrm_slice.def,$(call pnr_run,flow/slice/fill.tcl) > $(SLICE_LOGS)/fill.log 2>&1)

slice-route: $(SLICE_STAMPS)/fill

# Slice GDS, streamed by KLayout with the kit's cell layouts
KLAYOUT ?= klayout
SLICE_GDS := $(SLICE)/final/lrm_slice.gds

$(SLICE_STAMPS)/gds: $(SLICE_STAMPS)/fill flow/slice/gds.py
	$(call stage,$@,$(SLICE)/final/lrm_slice.def $(filter-out $<,$^),$(SLICE_GDS),$(KLAYOUT) -zz -r flow/slice/gds.py -rd in_def=$(SLICE)/final/lrm_slice.def -rd out_gds=$(SLICE_GDS) > $(SLICE_LOGS)/gds.log 2>&1)

slice-gds: $(SLICE_STAMPS)/gds

# Slice views for the top, one session a corner
SLICE_CORNERS := SS TT FF

$(SLICE_STAMPS)/views_%: $(SLICE_STAMPS)/fill flow/slice/views.tcl $(SLICE_SETUP)
	$(call stage,$@,$(SLICE)/final/lrm_slice.odb $(filter-out $<,$^),$(SLICE)/views/lrm_slice_$*.lib,CORNER=$* $(call pnr_run,flow/slice/views.tcl) > $(SLICE_LOGS)/views_$*.log 2>&1)

slice-views: $(addprefix $(SLICE_STAMPS)/views_,$(SLICE_CORNERS))

# Slice views for the top's sign-off, one session a corner, on the parasitics
# of the slice's whole sign-off run of the same layout, as the delivered views
# are (flow/slice/signoff_views.tcl). flow/handoff/signoff_run.py refuses a
# run that is partial or of another layout.
SLICE_SIGNOFF_RUN := build/signoff/lrm_slice$(if $(GRADE),_$(GRADE))
SLICE_SIGNOFF_VIEWS = $(addprefix $(1)/stamps/signoff_views_,$(SLICE_CORNERS))

# $(call signoff_views_stage,SLICE_DIR,RUN,CORNER)
define signoff_views_stage
$(call stage,$(1)/stamps/signoff_views_$(3),$(1)/final/lrm_slice.odb $(2)/report.json $(2)/parasitics/$(3).spef flow/slice/signoff_views.tcl flow/handoff/signoff_run.py $(SLICE_SETUP),$(1)/signoff_views/lrm_slice_$(3).lib,mkdir -p $(1)/signoff_views && python3 flow/handoff/signoff_run.py $(2) $(1)/final/lrm_slice.def lrm_slice $(1)/signoff_views/run_$(3).txt > $(1)/logs/signoff_views_$(3).log 2>&1 && SLICE_BUILD_DIR=$(1) CORNER=$(3) SIGNOFF_SPEF=$(2)/parasitics/$(3).spef $(call pnr_run,flow/slice/signoff_views.tcl) >> $(1)/logs/signoff_views_$(3).log 2>&1)
endef

$(SLICE_STAMPS)/signoff_views_%: $(SLICE_STAMPS)/fill FORCE
	$(call signoff_views_stage,$(SLICE),$(SLICE_SIGNOFF_RUN),$*)

.PHONY: slice-signoff-views
slice-signoff-views: $(call SLICE_SIGNOFF_VIEWS,$(SLICE))

# Slice sign-off, every check in both modes and at every corner
slice-signoff: slice-gds
	$(call signoff_run,signoff/lrm_slice.toml,)

# Slice checks
slice-check: slice-place
	CHECK_LEVEL=slice CHECK_DB=$(SLICE)/7_place.odb $(call pnr_run,flow/common/check_floorplan.tcl)

slice-early: slice-place
	$(call signoff_run,signoff/lrm_slice.toml,--early $(SLICE)/lrm_slice_placed.def --out $(SLICE)/early)

# Continuous integration: the checks of every landing, a line each in
# scripts/ci_steps.txt in lanes that run side by side, closing with a count
# of passed and failed steps
.PHONY: ci
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt

# Own checks
# Each prints a short report and fails on a miss. The layout checks read each
# level's last database. The simulations and flat timing read each level's
# netlist and parasitics from a folder laid out as sign-off writes it
# (layout/final.v, parasitics/CORNER.spef). Until the levels are signed off,
# those folders are made from the placed databases, with parasitics estimated
# from placement and ideal clocks in flat timing.
.PHONY: check-scan check-scan-inputs check-xprop check-flat-timing check-utilization check-channel check-slvt check-clocks \
        own-checks signoff signoff-grade

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SLICE_DB ?= $(SLICE)/7_place.odb
CHECK_TOP_DB ?= $(BUILD)/top/4_place.odb
CHECK_SLICE_OUT ?= $(CHECKS)/placed/lrm_slice
CHECK_TOP_OUT ?= $(CHECKS)/placed/lrm_top
FLAT_CLOCKS ?= ideal

# Bars
UTILIZATION_LIMIT := 56
CHANNEL_LIMIT := 12
SLVT_LIMIT := 28
CLOCK_OFFSET_LIMIT := 30

# Placed stand-ins for the signed-off folders
# They take seconds, so they are written anew for every check that reads them,
# and no check makes a level's database. The estimates use one set of wire
# values, so one file serves both corners.
.PHONY: check-always
check-always:

$(CHECKS)/placed/lrm_slice/layout/final.v: check-always
	@mkdir -p $(@D)
	NETLIST_DB=$(CHECK_SLICE_DB) NETLIST_FILE=$@ $(call pnr_run,flow/common/write_netlist.tcl) > $(@D)/netlist.log 2>&1

$(CHECKS)/placed/lrm_top/layout/final.v: check-always
	@mkdir -p $(@D)
	NETLIST_DB=$(CHECK_TOP_DB) NETLIST_FILE=$@ $(call pnr_run,flow/common/write_netlist.tcl) > $(@D)/netlist.log 2>&1

$(CHECKS)/placed/lrm_slice/parasitics/SS.spef: check-always
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_SLICE_DB) CHECK_SPEF=$@ $(call pnr_run,flow/checks/estimate_parasitics.tcl) > $(@D)/estimate.log 2>&1

$(CHECKS)/placed/lrm_top/parasitics/SS.spef: check-always
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$@ $(call pnr_run,flow/checks/estimate_parasitics.tcl) > $(@D)/estimate.log 2>&1

$(CHECKS)/placed/%/parasitics/FF.spef: $(CHECKS)/placed/%/parasitics/SS.spef
	cp $< $@

CHECK_SLICE_NETLIST := $(CHECK_SLICE_OUT)/layout/final.v
CHECK_TOP_NETLIST := $(CHECK_TOP_OUT)/layout/final.v
CHECK_PARASITICS := $(foreach level,$(CHECK_SLICE_OUT) $(CHECK_TOP_OUT),$(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

# Simulation models: cells from their Liberty, the clock gate and the SRAMs
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CELL_LIBS = $(foreach flavor,LVT RVT SLVT, \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz)
CHECK_MODELS := $(CHECKS)/models/cells.v $(CHECKS)/models/clock_gates.v models/ICGx1_ASAP7_75t_R.sv \
    models/fakeram_256x128.sv models/fakeram7_256x256.sv models/fakeregfile_128x64.sv

$(CHECKS)/models/cells.v: tools/checks.mk
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@$(call cell_models,$(CHECK_CELL_LIBS),$@) > $(@D)/cells.log 2>&1

# Repair may size the clock gates. Every size and flavour has the pins and the
# function of ICGx1_ASAP7_75t_R, so each gets that model under its own name.
$(CHECKS)/models/clock_gates.v: Makefile
	@mkdir -p $(@D)
	@echo "clock gate models: $@"
	@names=$$(zcat -f $(CHECK_CELL_LIBS) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); \
	{ echo "// generated by make from the kit's Liberty, every clock gate as models/ICGx1_ASAP7_75t_R.sv"; \
	  for name in $$names; do \
	      [ $$name = ICGx1_ASAP7_75t_R ] && continue; \
	      printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' $$name; \
	      printf '  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n'; \
	  done; } > $@

# Scan flops in a netlist
scan_flops = $$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(L|R|SL)\s' $(1))

# $(call check_sim,NAME,FILES,TOP,PLUSARGS): one simulation, its lines shown
define check_sim
@mkdir -p $(CHECKS)/sim
@printf '%s\n' $(2) > $(CHECKS)/sim/$(1).f
@echo "$(1): $(call sim_run,$(CHECKS)/sim/$(1).f,$(3),1) in $(CHECKS)/sim/$(1).log"
@$(call sim_run,$(CHECKS)/sim/$(1).f,$(3),1) $(SIM_GATE_OPTIONS) $(4) > $(CHECKS)/sim/$(1).log 2>&1; \
    status=$$?; \
    grep -E '(scan|xprop): ' $(CHECKS)/sim/$(1).log || tail -n 20 $(CHECKS)/sim/$(1).log; \
    exit $$status
endef

# Scan shift through every chain, the slice alone and the top with its slices
check-scan: $(CHECK_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) tests/scan/scan_tb.sv
	$(call check_sim,scan_slice,$(CHECK_MODELS) $(CHECK_SLICE_NETLIST) tests/scan/scan_tb.sv,scan_tb, \
	    +flops=$(call scan_flops,$(CHECK_SLICE_NETLIST)))
	$(call check_sim,scan_top,+define+SCAN_TOP $(CHECK_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	    tests/scan/scan_tb.sv,scan_tb,+flops=$(call scan_flops,$(CHECK_TOP_NETLIST)) \
	    +slice_flops=$(call scan_flops,$(CHECK_SLICE_NETLIST)))

# Four-state reset of the top with its slices
check-xprop: $(CHECK_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) tests/xprop/xprop_tb.sv
	$(call check_sim,xprop,$(CHECK_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) tests/xprop/xprop_tb.sv,xprop_tb,)

# Flat timing across the hierarchy, one mode and corner a session
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_ENV = FLAT_TOP=$(CHECK_TOP_OUT) FLAT_SLICE=$(CHECK_SLICE_OUT) FLAT_CLOCKS=$(FLAT_CLOCKS)

check-flat-timing: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    rm -f $(CHECKS)/flat/$$run.txt; \
	    $(FLAT_ENV) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_REPORT=$(CHECKS)/flat/$$run.txt \
	        $(call pnr_run,flow/checks/flat_timing.tcl) > $(CHECKS)/flat/$$run.log 2>&1 || status=1; \
	    sed 1d $(CHECKS)/flat/$$run.txt 2>/dev/null || tail -n 5 $(CHECKS)/flat/$$run.log; \
	done; \
	exit $$status

# Clock arrival at the registers of both levels, from flat timing at SS
check-clocks: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/clocks.txt
	@$(FLAT_ENV) FLAT_CLOCKS=propagated FLAT_MODE=func FLAT_CORNER=SS CLOCK_LIMIT=$(CLOCK_OFFSET_LIMIT) CLOCK_REPORT=$(CHECKS)/flat/clocks.txt \
	    $(call pnr_run,flow/checks/clock_arrival.tcl) > $(CHECKS)/flat/clocks.log 2>&1; \
	    status=$$?; \
	    sed 1d $(CHECKS)/flat/clocks.txt 2>/dev/null || tail -n 5 $(CHECKS)/flat/clocks.log; \
	    exit $$status

# Layout figures
# $(call check_layout,NAME,ENVIRONMENT,SCRIPT): the script's own lines, or the
# end of its log if it stopped before it printed any
define check_layout
@mkdir -p $(CHECKS)/layout
@$(2) $(call pnr_run,$(3)) > $(CHECKS)/layout/$(1).log 2>&1; \
    status=$$?; \
    grep -E '^[a-z]+: ' $(CHECKS)/layout/$(1).log || tail -n 5 $(CHECKS)/layout/$(1).log; \
    exit $$status
endef

# Chain inputs of the slice: read only by scan flops' SI pins that scan_en
# deselects, which the functional constraints rely on
check-scan-inputs: $(CHECK_SLICE_NETLIST)
	python3 flow/checks/scan_in_loads.py $(CHECK_SLICE_NETLIST)

check-utilization:
	$(call check_layout,utilization,CHECK_DB=$(CHECK_SLICE_DB) CHECK_LIMIT=$(UTILIZATION_LIMIT),flow/checks/utilization.tcl)

check-channel:
	$(call check_layout,channel,CHECK_DB=$(CHECK_TOP_DB) CHECK_LIMIT=$(CHANNEL_LIMIT),flow/checks/channel.tcl)

check-slvt:
	$(call check_layout,slvt_slice,CHECK_DB=$(CHECK_SLICE_DB) CHECK_LIMIT=$(SLVT_LIMIT) \
	    CHECK_REPORT=$(CHECKS)/layout/slvt_slice.txt,flow/checks/slvt_share.tcl)
	$(call check_layout,slvt_top,CHECK_DB=$(CHECK_TOP_DB) CHECK_LIMIT=$(SLVT_LIMIT) \
	    CHECK_REPORT=$(CHECKS)/layout/slvt_top.txt CHECK_SLICE_REPORT=$(CHECKS)/layout/slvt_slice.txt,flow/checks/slvt_share.tcl)

# Every own check, each run to its end
OWN_CHECKS := check-utilization check-channel check-slvt check-scan check-scan-inputs check-xprop check-flat-timing check-clocks
$(OWN_CHECKS): PNR_THREADS = $(CHECK_THREADS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# Sign-off of both revisions at both levels from their GDS, then the own
# checks on the same layouts. signoff writes each level's final netlist and
# parasitics to build/signoff/NAME, and the own checks read them there.
SIGNED_OFF := CHECK_SLICE_DB=$(SLICE)/final/lrm_slice.odb CHECK_TOP_DB=$(BUILD)/top/final/lrm_top.odb \
    CHECK_SLICE_OUT=$(BUILD)/signoff/lrm_slice CHECK_TOP_OUT=$(BUILD)/signoff/lrm_top FLAT_CLOCKS=propagated
SIGNED_OFF_ECO := CHECK_SLICE_DB=$(BUILD)/eco/slice/final/lrm_slice.odb CHECK_TOP_DB=$(BUILD)/top/final/lrm_top.odb \
    CHECK_SLICE_OUT=$(BUILD)/signoff/lrm_slice-eco CHECK_TOP_OUT=$(BUILD)/signoff/lrm_top-eco FLAT_CLOCKS=propagated \
    CHECKS=$(BUILD)/checks/eco

SIGNOFF_BARS ?=

signoff:
	$(MAKE) slice-gds slice-views
	$(MAKE) top-gds
	$(MAKE) eco
	@status=0; \
	$(call signoff_run,signoff/lrm_slice.toml,$(SIGNOFF_BARS)) || status=1; \
	$(MAKE) slice-signoff-views || status=1; \
	$(call signoff_run,signoff/lrm_top.toml,$(SIGNOFF_BARS)) || status=1; \
	$(call signoff_run,signoff/lrm_slice_eco.toml,$(SIGNOFF_BARS)) || status=1; \
	$(MAKE) eco-signoff-views || status=1; \
	$(call signoff_run,signoff/lrm_top_eco.toml,$(SIGNOFF_BARS)) || status=1; \
	$(MAKE) own-checks $(SIGNED_OFF) || status=1; \
	$(MAKE) own-checks $(SIGNED_OFF_ECO) || status=1; \
	exit $$status

# Sign-off of the 1.5 GHz grade at both levels from its GDS, then the own
# checks on the same layouts with the grade's constraints. Its build and
# checks lie in build/grade_1500 and its sign-off runs in build/signoff. The
# frozen checks compare it with the released final layouts, so those must be
# built first.
SIGNOFF_GRADE := 1500
GRADE_BUILD := build/grade_$(SIGNOFF_GRADE)
SIGNED_OFF_GRADE := CHECK_SLICE_DB=$(GRADE_BUILD)/slice/final/lrm_slice.odb CHECK_TOP_DB=$(GRADE_BUILD)/top/final/lrm_top.odb \
    CHECK_SLICE_OUT=build/signoff/lrm_slice_$(SIGNOFF_GRADE) CHECK_TOP_OUT=build/signoff/lrm_top_$(SIGNOFF_GRADE) \
    FLAT_CLOCKS=propagated
GRADE_FAILED := $(GRADE_BUILD)/checks/failed.txt

# Once the grade is built, every part runs to its end. The sign-off runs
# stand on lines of their own, since make -n runs every line that holds a
# make, and they list a failure in a file for the last line.
signoff-grade:
	$(MAKE) GRADE=$(SIGNOFF_GRADE) slice-gds slice-views
	$(MAKE) GRADE=$(SIGNOFF_GRADE) top-gds
	@mkdir -p $(dir $(GRADE_FAILED)) && rm -f $(GRADE_FAILED)
	$(call signoff_run,signoff/lrm_slice_$(SIGNOFF_GRADE).toml,$(SIGNOFF_BARS)) || echo lrm_slice_$(SIGNOFF_GRADE) >> $(GRADE_FAILED)
	$(MAKE) GRADE=$(SIGNOFF_GRADE) slice-signoff-views || echo lrm_slice_$(SIGNOFF_GRADE)_views >> $(GRADE_FAILED)
	$(call signoff_run,signoff/lrm_top_$(SIGNOFF_GRADE).toml,$(SIGNOFF_BARS)) || echo lrm_top_$(SIGNOFF_GRADE) >> $(GRADE_FAILED)
	@status=0; \
	$(MAKE) GRADE=$(SIGNOFF_GRADE) own-checks $(SIGNED_OFF_GRADE) || status=1; \
	if [ -s $(GRADE_FAILED) ]; then echo "signoff-grade: sign-off failed for $$(paste -sd' ' $(GRADE_FAILED))"; status=1; fi; \
	exit $$status

# The same runs under the release bars, where nothing may stand open, for
# both grades
.PHONY: release
release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_BARS=--release || status=1; \
	$(MAKE) signoff-grade SIGNOFF_BARS=--release || status=1; \
	exit $$status

# ECO revision sources
# The ECO's RTL changes stand as patches in eco/, applied to a copy of rtl/ so
# that the base revision's sources and database stay as they are.
ECO := $(BUILD)/eco
ECO_RTL_STAMP := $(ECO)/src/applied
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_RTL_STAMP): $(ECO_PATCHES) $(shell find rtl -name '*.sv')
	@rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	@cp -r rtl $(ECO)/src/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO)/src -p1 < $$patch || exit 1; done
	@touch $@
	@echo "eco sources: $(ECO)/src/rtl with $(notdir $(ECO_PATCHES))"

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)

# ECO revision's layout
include flow/eco/eco.mk

# Grade sources
$(GRADE_RTL_STAMP): $(GRADE_PATCHES) $(shell find rtl -name '*.sv')
	@rm -rf $(BUILD)/src && mkdir -p $(BUILD)/src
	@cp -r rtl $(BUILD)/src/
	@for patch in $(GRADE_PATCHES); do patch -s -d $(BUILD)/src -p1 < $$patch || exit 1; done
	@touch $@
	@echo "grade sources: $(BUILD)/src/rtl with $(notdir $(GRADE_PATCHES))"

.PHONY: grade-rtl
grade-rtl: $(if $(GRADE_PATCHES),$(GRADE_RTL_STAMP))

# The match FIFO's run of the top bench (+test=match_fifo)
# Sign-off's bench check takes twelve runs at most, and each top
# configuration's design file holds twelve others, so this run goes here, in
# the project's simulator, on the RTL of the base revision, the ECO revision
# and the 1.5 GHz grade, each at its own clock period. The top's sign-off
# configurations also give it as an extra bench, which their coverage and
# mutants checks count outside the release bars.
MATCH_FIFO := $(BUILD)/checks/match_fifo
MATCH_FIFO_DESIGNS := design.json designs/lrm_top_eco.json designs/lrm_top_1500.json

.PHONY: check-match-fifo
check-match-fifo: $(ECO_RTL_STAMP) flow/checks/bench_run.py
	@$(MAKE) --no-print-directory GRADE=1500 grade-rtl
	@mkdir -p $(MATCH_FIFO)
	@status=0; \
	for design in $(MATCH_FIFO_DESIGNS); do \
	    name=$$(basename $$design .json); \
	    case $$name in *eco*) revision=eco;; *) revision=base;; esac; \
	    rm -f $(MATCH_FIFO)/$$name.log; \
	    python3 flow/checks/bench_run.py files $$design > $(MATCH_FIFO)/$$name.f \
	        && period=$$(python3 flow/checks/bench_run.py period $$design) \
	        && $(call sim_run,$(MATCH_FIFO)/$$name.f,lrm_tb,1) +test=match_fifo +seed=1 +revision=$$revision \
	            +period_ns=$$period > $(MATCH_FIFO)/$$name.log 2>&1; \
	    python3 flow/checks/bench_run.py verdict $(MATCH_FIFO)/$$name.log "match_fifo $$name" || status=1; \
	done; \
	exit $$status

# The register-port bench (tests/reg_port): an access that the core has
# seen, held over a core reset, cut off by a register-port reset and followed
# by another access within the sweep. It runs on the RTL of the base
# revision, the ECO revision and the 1.5 GHz grade, each at its own clock
# period and at two phases of reg_clk. check-reg-port-fault runs it on a copy
# of the base RTL with the fault it was written for
# (flow/checks/reg_port_fault.py) and passes only if the bench runs to its end
# and fails there.
REG_PORT := $(BUILD)/checks/reg_port
REG_PORT_BENCH := tests/reg_port/reg_port_tb.sv
REG_PORT_DESIGNS := design.json designs/lrm_top_eco.json designs/lrm_top_1500.json
REG_PORT_PHASES := 3.3 8.1

.PHONY: check-reg-port check-reg-port-fault
check-reg-port: $(ECO_RTL_STAMP) flow/checks/bench_run.py $(REG_PORT_BENCH)
	@$(MAKE) --no-print-directory GRADE=1500 grade-rtl
	@mkdir -p $(REG_PORT)
	@status=0; \
	for design in $(REG_PORT_DESIGNS); do \
	    name=$$(basename $$design .json); \
	    python3 flow/checks/bench_run.py rtl $$design > $(REG_PORT)/$$name.f \
	        && echo $(REG_PORT_BENCH) >> $(REG_PORT)/$$name.f \
	        && period=$$(python3 flow/checks/bench_run.py period $$design) || { status=1; continue; }; \
	    for phase in $(REG_PORT_PHASES); do \
	        log=$(REG_PORT)/$$name-$$phase.log; \
	        rm -f $$log; \
	        $(call sim_run,$(REG_PORT)/$$name.f,lrm_reg_port_tb,1) +reg_phase_ns=$$phase +period_ns=$$period > $$log 2>&1; \
	        python3 flow/checks/bench_run.py verdict $$log "reg_port $$name, reg_clk phase $$phase ns" || status=1; \
	    done; \
	done; \
	exit $$status

check-reg-port-fault: flow/checks/bench_run.py flow/checks/reg_port_fault.py $(REG_PORT_BENCH)
	@mkdir -p $(REG_PORT)/fault
	@python3 flow/checks/reg_port_fault.py rtl/top/lrm_regs.sv $(REG_PORT)/fault/lrm_regs.sv
	@python3 flow/checks/bench_run.py rtl design.json | sed 's#^rtl/top/lrm_regs.sv$$#$(REG_PORT)/fault/lrm_regs.sv#' > $(REG_PORT)/fault/files.f
	@echo $(REG_PORT_BENCH) >> $(REG_PORT)/fault/files.f
	@test $$(grep -c '^$(REG_PORT)/fault/lrm_regs.sv$$' $(REG_PORT)/fault/files.f) -eq 1 \
	    || { echo "reg_port fault: the copy with the fault is not in the file list"; exit 1; }
	@rm -f $(REG_PORT)/fault/run.log
	@$(call sim_run,$(REG_PORT)/fault/files.f,lrm_reg_port_tb,1) +reg_phase_ns=3.3 \
	    +period_ns=$$(python3 flow/checks/bench_run.py period design.json) > $(REG_PORT)/fault/run.log 2>&1; \
	errors=$$(grep -c '^BENCH ERROR' $(REG_PORT)/fault/run.log); \
	last=$$(grep -v '^[[:space:]]*$$' $(REG_PORT)/fault/run.log | tail -n 1); \
	grep '^BENCH ERROR' $(REG_PORT)/fault/run.log | head -n 5 | sed 's/^/reg_port fault: /'; \
	case "$$last" in \
	    "BENCH FAIL: "*" errors") \
	        if [ "$$errors" -gt 0 ]; then echo "reg_port fault: PASS, the bench fails on the fault ($$last)"; exit 0; fi;; \
	esac; \
	echo "reg_port fault: FAIL, the bench did not run to its end and fail on the fault (last line '$$last')"; \
	exit 1

# The grade's record unit against the released one, register for register
GRADE_EQUIV := $(BUILD)/equivalence

.PHONY: grade-rtl-equivalence
grade-rtl-equivalence: $(if $(GRADE_PATCHES),$(GRADE_RTL_STAMP)) flow/grade/rtl_equivalence.tcl
	@test -n "$(GRADE_PATCHES)" || { echo "grade-rtl-equivalence: no patches for grade '$(GRADE)'"; exit 1; }
	@mkdir -p $(GRADE_EQUIV)
	@printf '// generated by make: the clock gate as a black box\n(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' \
	    > $(GRADE_EQUIV)/clock_gate_stub.sv
	@EQUIV_RELEASED=rtl EQUIV_GRADE=$(GRADE_RTL_DIR) EQUIV_STUB=$(GRADE_EQUIV)/clock_gate_stub.sv \
	    yosys -q -l $(GRADE_EQUIV)/record.log -c flow/grade/rtl_equivalence.tcl > /dev/null 2>&1; \
	    status=$$?; grep -E 'proven|Equivalence|ERROR' $(GRADE_EQUIV)/record.log | tail -n 2; exit $$status

# Timing classes of the 1.5 GHz grade on the released layouts
include flow/grade/classes.mk

# Hand-off views
-include flow/handoff/handoff.mk
