# Top level: synthesis, floorplan, placement and their checks
# Included by the root Makefile after tools/tools.mk.

TOP_BUILD := build/top
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv)
TOP_SDC := $(wildcard constraints/lrm_top_*.sdc)
TOP_NETLIST := $(TOP_BUILD)/synth/lrm_top.v

# Slice views, made from the slice's placed database. Giving SLICE_LIB
# empty on the command line synthesizes the top with black-box slices.
# The SS view's session also writes the abstract.
SLICE_DB ?= build/slice/7_place.odb
SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
SLICE_LEF ?= $(SLICE_VIEWS)/lrm_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/lrm_slice_SS.lib

# The slice's flow runs beside ours on the same machine
$(TOP_BUILD)/%: SYNTH_THREADS = 4
$(TOP_BUILD)/%: PNR_THREADS = 4

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)

.PHONY: top-synth top-floorplan top-place top-slice-views top-check top-early

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/3_scan.odb
top-place: $(TOP_BUILD)/4_place.odb top-slice-views
top-slice-views: $(SLICE_LEF) $(SLICE_VIEWS)/lrm_slice_SS.lib $(SLICE_VIEWS)/lrm_slice_TT.lib $(SLICE_VIEWS)/lrm_slice_FF.lib

# The slice's placed database comes from its own flow
$(SLICE_DB):
	$(MAKE) slice-place

# Slice views, one session a corner
$(SLICE_VIEWS)/lrm_slice_%.lib: $(SLICE_DB) flow/top/slice_views.tcl $(wildcard constraints/lrm_slice_*.sdc)
	mkdir -p $(SLICE_VIEWS)
	SLICE_DB=$(SLICE_DB) CORNER=$* VIEW_DIR=$(SLICE_VIEWS) \
	    $(call pnr_run,flow/top/slice_views.tcl) > $(SLICE_VIEWS)/views_$*.log 2>&1

$(SLICE_VIEWS)/lrm_slice.lef: $(SLICE_VIEWS)/lrm_slice_SS.lib

# Synthesis
$(TOP_NETLIST): tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB)
	mkdir -p $(TOP_BUILD)/synth
	$(call synth_run,tools/synth_top.tcl,$(TOP_BUILD)/synth $(SLICE_LIB) $(if $(SLICE_LIB),$(SLICE_LEF))) > $(TOP_BUILD)/synth/synth.log 2>&1

# Floorplan, power grid and scan swap
$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) flow/top/floorplan.tcl flow/top/libraries.tcl flow/top/wires.tcl $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/floorplan.tcl) > $(TOP_BUILD)/1_floorplan.log 2>&1

$(TOP_BUILD)/2_power.odb: $(TOP_BUILD)/1_floorplan.odb flow/top/power.tcl
	$(TOP_ENV) $(call pnr_run,flow/top/power.tcl) > $(TOP_BUILD)/2_power.log 2>&1

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_power.odb flow/top/scan.tcl
	$(TOP_ENV) $(call pnr_run,flow/top/scan.tcl) > $(TOP_BUILD)/3_scan.log 2>&1

# Placement, scan chains and repair
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_scan.odb flow/top/place.tcl flow/top/scan_chains.tcl $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/place.tcl) > $(TOP_BUILD)/4_place.log 2>&1

# Checks of the placed top
top-check: PNR_THREADS = 4
top-check: top-place
	CHECK_LEVEL=top CHECK_DB=$(TOP_BUILD)/4_place.odb $(call pnr_run,flow/common/check_floorplan.tcl)

top-early: top-place
	$(call signoff_run,signoff/lrm_top.toml,--early $(TOP_BUILD)/4_place.def --out $(TOP_BUILD)/early)
