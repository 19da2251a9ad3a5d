# Top level: synthesis to GDS, sign-off, and the checks of the placed top
# Included by the root Makefile after tools/tools.mk.

TOP_BUILD := $(BUILD)/top
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) $(if $(GRADE_PATCHES),$(GRADE_RTL_STAMP))

# The layout's RTL
# The top's layout is placed and routed from its RTL as frozen, and later
# changes of the top's function enter the routed top as a functional ECO
# (flow/top/functional_eco.tcl). The patches in flow/top/frozen/ take those
# changes back on a copy of the RTL (the grade's copy for a grade), and the
# layout's netlist is synthesized from that copy.
TOP_FROZEN_PATCHES := $(sort $(wildcard flow/top/frozen/*.patch))
TOP_FROZEN := $(BUILD)/frozen
TOP_FROZEN_STAMP := $(TOP_FROZEN)/applied
TOP_FROZEN_RTL_DIR := $(TOP_FROZEN)/src/rtl

$(TOP_FROZEN_STAMP): $(TOP_FROZEN_PATCHES) $(TOP_RTL)
	@rm -rf $(TOP_FROZEN)/src && mkdir -p $(TOP_FROZEN)/src
	@cp -r $(GRADE_RTL_DIR) $(TOP_FROZEN)/src/
	@for patch in $(TOP_FROZEN_PATCHES); do patch -s -d $(TOP_FROZEN)/src -p1 < $$patch || exit 1; done
	@touch $@
	@echo "frozen top sources: $(TOP_FROZEN_RTL_DIR) with $(notdir $(TOP_FROZEN_PATCHES))"
TOP_SDC := $(wildcard constraints/lrm_top_*.sdc) $(GRADE_SDC) $(if $(GRADE),$(wildcard constraints/grade_$(GRADE)_synth.sdc constraints/grade_$(GRADE)_lrm_top_*.sdc))
TOP_NETLIST := $(TOP_BUILD)/synth/lrm_top.v

# Slice views
# SLICE_VIEW_SOURCE=final reads the views that the slice's flow writes from
# its routed database, and is taken once they exist. SLICE_VIEW_SOURCE=placed
# makes views here from the slice's placed database, with an ideal clock, so
# that the top can run before the slice is routed. Giving SLICE_LIB empty on
# the command line synthesizes the top with black-box slices.
SLICE_FINAL_VIEWS := $(BUILD)/slice/views
SLICE_GDS_FINAL := $(BUILD)/slice/final/lrm_slice.gds
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_FINAL_VIEWS)/lrm_slice_SS.lib),final,placed)
ifeq ($(SLICE_VIEW_SOURCE),final)
SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)
else
SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
endif
SLICE_DB ?= $(BUILD)/slice/7_place.odb
SLICE_LEF ?= $(SLICE_VIEWS)/lrm_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/lrm_slice_SS.lib

# The slice's flow runs beside ours on the same machine
$(TOP_BUILD)/%: SYNTH_THREADS = 4
$(TOP_BUILD)/%: PNR_THREADS = 4

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
          SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-slice-views top-check top-early \
        top-cts top-route top-gds top-signoff top-function-synth

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/3_scan.odb
top-place: $(TOP_BUILD)/4_place.odb top-slice-views
top-slice-views: $(SLICE_LEF) $(SLICE_VIEWS)/lrm_slice_SS.lib $(SLICE_VIEWS)/lrm_slice_TT.lib $(SLICE_VIEWS)/lrm_slice_FF.lib

# The slice's GDS comes from its own flow
$(SLICE_GDS_FINAL):
	$(MAKE) slice-gds

ifeq ($(SLICE_VIEW_SOURCE),final)
# The slice's final views come from its own flow
$(SLICE_VIEWS)/lrm_slice_%.lib:
	$(MAKE) slice-views

$(SLICE_VIEWS)/lrm_slice.lef:
	$(MAKE) slice-views
else
# The slice's placed database comes from its own flow
$(SLICE_DB):
	$(MAKE) slice-place

# Slice views, one session a corner
$(SLICE_VIEWS)/lrm_slice_%.lib: $(SLICE_DB) flow/top/slice_views.tcl $(wildcard constraints/lrm_slice_*.sdc) $(GRADE_SDC)
	mkdir -p $(SLICE_VIEWS)
	SLICE_DB=$(SLICE_DB) CORNER=$* VIEW_DIR=$(SLICE_VIEWS) \
	    $(call pnr_run,flow/top/slice_views.tcl) > $(SLICE_VIEWS)/views_$*.log 2>&1

$(SLICE_VIEWS)/lrm_slice.lef: $(SLICE_VIEWS)/lrm_slice_SS.lib
endif

# The view source is recorded, so that a change of source alone rebuilds
# the top from synthesis on
TOP_VIEW_RECORD := $(TOP_BUILD)/slice_view_source.txt

$(TOP_VIEW_RECORD): FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE_VIEWS)" | cmp -s - $@ || echo "$(SLICE_VIEWS)" > $@

.PHONY: FORCE
FORCE:

# Synthesis: the layout's netlist from the frozen RTL, and the netlist of the
# RTL as it stands, which the functional ECO copies its logic from and
# sign-off compares the final netlist with
TOP_FUNCTION_NETLIST := $(TOP_BUILD)/function_synth/lrm_top.v

$(TOP_NETLIST): tools/synth_top.tcl $(TOP_FROZEN_STAMP) $(TOP_SDC) $(SLICE_LIB) $(TOP_VIEW_RECORD)
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_RTL_DIR=$(TOP_FROZEN_RTL_DIR) $(call synth_run,tools/synth_top.tcl,$(TOP_BUILD)/synth $(SLICE_LIB) $(if $(SLICE_LIB),$(SLICE_LEF))) > $(TOP_BUILD)/synth/synth.log 2>&1

$(TOP_FUNCTION_NETLIST): tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) $(TOP_VIEW_RECORD)
	mkdir -p $(@D)
	SYNTH_RTL_DIR=$(GRADE_RTL_DIR) $(call synth_run,tools/synth_top.tcl,$(@D) $(SLICE_LIB) $(if $(SLICE_LIB),$(SLICE_LEF))) > $(@D)/synth.log 2>&1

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

# Clock tree and the repair behind it, at SS and FF
TOP_CORNER_VIEWS := flow/top/corners.tcl flow/top/wires.tcl $(PNR_HOOKS) \
                    $(SLICE_VIEWS)/lrm_slice_SS.lib $(SLICE_VIEWS)/lrm_slice_FF.lib

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/libraries.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/cts.tcl) > $(TOP_BUILD)/5_cts.log 2>&1

$(TOP_BUILD)/6_cts_repair.odb: $(TOP_BUILD)/5_cts.odb flow/top/cts_repair.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/cts_repair.tcl) > $(TOP_BUILD)/6_cts_repair.log 2>&1

top-cts: $(TOP_BUILD)/6_cts_repair.odb

# Global route, antennas, detailed route and fill
$(TOP_BUILD)/7_global_route.odb: $(TOP_BUILD)/6_cts_repair.odb flow/top/global_route.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/global_route.tcl) > $(TOP_BUILD)/7_global_route.log 2>&1

$(TOP_BUILD)/8_antenna.odb: $(TOP_BUILD)/7_global_route.odb flow/top/antenna.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/antenna.tcl) > $(TOP_BUILD)/8_antenna.log 2>&1

$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/8_antenna.odb flow/top/detail_route.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/detail_route.tcl) > $(TOP_BUILD)/9_route.log 2>&1

# A grade's top layout
# A grade keeps the top layout that it was released with. Its routed top,
# after the slices' input repair and before fill, is rebuilt by the
# project's flow at the commit that released it, from that commit's RTL and
# scripts, slice and top, in a folder of its own (BUILD/top_layout/tree), and
# the functional ECO and the stages after it take that database. The file
# grades/GRADE/top_layout.txt names the commit and the checksum of the
# released final DEF (the first 12 hex digits of its SHA-256), which the
# rebuilt layout must keep; the rebuilt slice must also match this build's
# slice DEF. The commit is read from the repository's history. The stages
# above, from synthesis of the layout's netlist to the routed top, build no
# part of a grade's layout.
ifneq ($(GRADE),)
TOP_LAYOUT := $(BUILD)/top_layout
TOP_LAYOUT_TREE := $(TOP_LAYOUT)/tree
TOP_LAYOUT_PIN := grades/$(GRADE)/top_layout.txt
TOP_LAYOUT_COMMIT = $(shell awk '$$1 == "commit" {print $$2}' $(TOP_LAYOUT_PIN))
TOP_LAYOUT_DEF = $(shell awk '$$1 == "final_def" {print $$2}' $(TOP_LAYOUT_PIN))
TOP_PRE_ECO_DB := $(TOP_LAYOUT)/9_eco.odb

$(TOP_PRE_ECO_DB): $(TOP_LAYOUT_PIN) $(SLICE_GDS_FINAL)
	@set -o pipefail; commit=$(TOP_LAYOUT_COMMIT); \
	test -n "$$commit" -a -n "$(TOP_LAYOUT_DEF)" || { echo "top layout: no commit or final_def in $(TOP_LAYOUT_PIN)"; exit 1; }; \
	if [ "$$(cat $(TOP_LAYOUT)/commit 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $(TOP_LAYOUT) && mkdir -p $(TOP_LAYOUT_TREE) && \
	    git archive $$commit | tar -x -C $(TOP_LAYOUT_TREE) && echo $$commit > $(TOP_LAYOUT)/commit \
	    || { echo "top layout: commit $$commit not found in this repository"; rm -rf $(TOP_LAYOUT); exit 1; }; \
	fi; \
	echo "top layout: the grade's slice and top at commit $$commit in $(TOP_LAYOUT_TREE)"
	cd $(TOP_LAYOUT_TREE) && env -u SLICE_BUILD_DIR -u GRADE -u SYNTH_THREADS $(MAKE) GRADE=$(GRADE) slice-gds slice-views \
	    > ../make_slice.log 2>&1 || { tail -n 5 $(TOP_LAYOUT)/make_slice.log; exit 1; }
	cd $(TOP_LAYOUT_TREE) && env -u SLICE_BUILD_DIR -u GRADE -u SYNTH_THREADS $(MAKE) GRADE=$(GRADE) top-route \
	    > ../make_top.log 2>&1 || { tail -n 5 $(TOP_LAYOUT)/make_top.log; exit 1; }
	@slice=$$(sha256sum < $(TOP_LAYOUT_TREE)/$(BUILD)/slice/final/lrm_slice.def | cut -c1-12); \
	here=$$(sha256sum < $(SLICE)/final/lrm_slice.def | cut -c1-12); \
	top=$$(sha256sum < $(TOP_LAYOUT_TREE)/$(BUILD)/top/final/lrm_top.def | cut -c1-12); \
	echo "top layout: slice DEF $$slice (this build $$here), top DEF $$top (released $(TOP_LAYOUT_DEF))"; \
	test "$$slice" = "$$here" || { echo "top layout: the rebuilt slice differs from this build's"; exit 1; }; \
	test "$$top" = "$(TOP_LAYOUT_DEF)" || { echo "top layout: the rebuilt top differs from the released one"; exit 1; }
	cmp -s $(TOP_LAYOUT_TREE)/$(BUILD)/top/9_eco.odb $@ || cp $(TOP_LAYOUT_TREE)/$(BUILD)/top/9_eco.odb $@
else
TOP_PRE_ECO_DB := $(TOP_BUILD)/9_route.odb
endif

# Functional ECO of the routed top
# The edit list compares the routed netlist with the netlist of the RTL as it
# stands, by simulation (flow/eco/patch.py, as for the ECO revision's slice),
# and the ECO stage adds its cells to the routed top, routes them and repairs
# the routed top as the routed stage does. Fill takes that database.
TOP_ECO := $(TOP_BUILD)/functional_eco
TOP_ECO_DB := $(TOP_BUILD)/9_functional_eco.odb
TOP_ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_ECO_CELL_LIBS = $(foreach flavor,LVT RVT SLVT, \
    $(TOP_ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(TOP_ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(TOP_ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(TOP_ECO_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(TOP_ECO_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz)

$(TOP_ECO)/routed.v: $(TOP_PRE_ECO_DB) flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call pnr_run,flow/common/write_netlist.tcl) > $(TOP_ECO)/routed_netlist.log 2>&1

$(TOP_ECO)/patch.tcl: $(TOP_ECO)/routed.v $(TOP_FUNCTION_NETLIST) flow/eco/patch.py
	python3 flow/eco/patch.py --base $(TOP_ECO)/routed.v --new $(TOP_FUNCTION_NETLIST) --liberty $(TOP_ECO_CELL_LIBS) \
	    --json $(TOP_ECO)/patch.json --tcl $@ --report $(TOP_ECO)/patch.txt --anchor u_verify.record_valid \
	    --inserted 'scan_out*' > $(TOP_ECO)/patch.log 2>&1 || { rm -f $@; tail -n 20 $(TOP_ECO)/patch.log; exit 1; }

$(TOP_ECO_DB): $(TOP_PRE_ECO_DB) $(TOP_ECO)/patch.tcl flow/top/functional_eco.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) TOP_PRE_ECO_DB=$(TOP_PRE_ECO_DB) TOP_ECO=$(TOP_ECO) $(call pnr_run,flow/top/functional_eco.tcl) \
	    > $(TOP_BUILD)/9_functional_eco.log 2>&1

# A grade's routed top clocks its late port registers one leaf buffer later
# (flow/top/late_registers.tcl)
ifneq ($(GRADE),)
TOP_ROUTED_DB := $(TOP_BUILD)/9_late_registers.odb

$(TOP_ROUTED_DB): $(TOP_ECO_DB) flow/top/late_registers.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) $(call pnr_run,flow/top/late_registers.tcl) > $(TOP_BUILD)/9_late_registers.log 2>&1
else
TOP_ROUTED_DB := $(TOP_ECO_DB)
endif

top-function-synth: $(TOP_FUNCTION_NETLIST)

# Slices' clock trim
# The routed top is extracted as sign-off extracts it, in sign-off's timer
# from LEF and DEF, and each slice's own clock feed is trimmed on those
# parasitics (flow/top/slice_clocks.tcl). Fill takes that database.
TOP_TRIMMED_DB := $(TOP_BUILD)/9_slice_clocks.odb
TOP_SIGNOFF_SPEF := $(TOP_BUILD)/9_functional_eco.spef
TOP_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TOP_EXTRACT_LEFS = $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach flavor,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(TOP_LEF_DIR)/fakeram7_256x256.lef $(TOP_LEF_DIR)/fakeregfile_128x64.lef $(SLICE_LEF)

$(TOP_BUILD)/9_functional_eco.def: $(TOP_ROUTED_DB) flow/common/write_def.tcl
	DEF_DB=$(TOP_ROUTED_DB) DEF_FILE=$@ $(call pnr_run,flow/common/write_def.tcl) > $(TOP_BUILD)/9_functional_eco_def.log 2>&1

$(TOP_SIGNOFF_SPEF): $(TOP_BUILD)/9_functional_eco.def flow/top/signoff_extraction.tcl $(SLICE_LEF)
	EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$(TOP_BUILD)/9_functional_eco.def EXTRACT_SPEF=$@ \
	    $(call sta_run,flow/top/signoff_extraction.tcl) > $(TOP_BUILD)/9_functional_eco_spef.log 2>&1

$(TOP_TRIMMED_DB): $(TOP_ROUTED_DB) $(TOP_SIGNOFF_SPEF) flow/top/slice_clocks.tcl $(TOP_CORNER_VIEWS) $(TOP_SDC)
	$(TOP_ENV) TOP_ROUTED_DB=$(TOP_ROUTED_DB) TOP_SIGNOFF_SPEF=$(TOP_SIGNOFF_SPEF) $(call pnr_run,flow/top/slice_clocks.tcl) \
	    > $(TOP_BUILD)/9_slice_clocks.log 2>&1

$(TOP_BUILD)/final/lrm_top.def: $(TOP_TRIMMED_DB) flow/top/fill.tcl flow/top/libraries.tcl $(PNR_HOOKS)
	$(TOP_ENV) TOP_ROUTED_DB=$(TOP_TRIMMED_DB) $(call pnr_run,flow/top/fill.tcl) > $(TOP_BUILD)/10_fill.log 2>&1

top-route: $(TOP_BUILD)/final/lrm_top.def

# GDS, merged with the slice's own by KLayout. The SRAMs have no layout.
KLAYOUT ?= klayout

$(TOP_BUILD)/final/lrm_top.gds: $(TOP_BUILD)/final/lrm_top.def flow/top/gds.py $(SLICE_LEF) $(SLICE_GDS_FINAL)
	$(KLAYOUT) -zz -r flow/top/gds.py -rd in_def=$< -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS_FINAL) \
	    -rd out_gds=$@ > $(TOP_BUILD)/11_gds.log 2>&1

top-gds: $(TOP_BUILD)/final/lrm_top.gds

# Sign-off, every check in both modes and at every corner. The levels check
# reads the slice's own whole run.
top-signoff: top-gds
	$(call signoff_run,signoff/lrm_top.toml,)

# Checks of the placed top
top-check: PNR_THREADS = 4
top-check: top-place
	CHECK_LEVEL=top CHECK_DB=$(TOP_BUILD)/4_place.odb $(call pnr_run,flow/common/check_floorplan.tcl)

top-early: top-place
	$(call signoff_run,signoff/lrm_top.toml,--early $(TOP_BUILD)/4_place.def --out $(TOP_BUILD)/early)
