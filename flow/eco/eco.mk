# ECO revision: synthesis of the patched RTL, the patch on the routed base
# slice, its routing, repair and fill, the views, and the top's GDS with the
# ECO slice in place. The base's database is only read.
# Included by the root Makefile after tools/tools.mk.

ECO_SLICE := $(ECO)/slice
ECO_STAMPS := $(ECO_SLICE)/stamps
ECO_LOGS := $(ECO_SLICE)/logs
ECO_NETLIST := $(ECO_SLICE)/synth/lrm_slice.v
ECO_BASE_DB := $(SLICE)/final/lrm_slice.odb
ECO_BASE_NETLIST := $(SLICE)/final/lrm_slice.v
ECO_CELL_LIMIT := 250
ECO_ENV = ECO_DIR=$(ECO_SLICE)

# Liberty for the patch's simulation, every flavour at SS
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LIBS = $(foreach flavor,LVT RVT SLVT, \
    $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz)

.PHONY: eco-synth eco-patch eco-route eco-gds eco-views eco-report eco-top-gds eco

$(ECO_STAMPS)/synth: $(ECO_RTL_STAMP) $(SLICE_SDC) tools/synth_slice.tcl
	$(call stage,$@,$(ECO_PATCHES) $(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl,$(ECO_NETLIST),SYNTH_RTL_DIR=$(ECO)/src/rtl $(call synth_run,tools/synth_slice.tcl,$(ECO_SLICE)/synth LVT RVT) > $(ECO_LOGS)/synth.log 2>&1)

eco-synth: $(ECO_STAMPS)/synth

# The edit list: the new netlist against the routed base, simulated
$(ECO_STAMPS)/patch_list: $(ECO_STAMPS)/synth $(SLICE_STAMPS)/fill flow/eco/patch.py
	$(call stage,$@,$(ECO_NETLIST) $(ECO_BASE_NETLIST) flow/eco/patch.py,$(ECO_SLICE)/patch.tcl,python3 flow/eco/patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_CELL_LIBS) --json $(ECO_SLICE)/patch.json --tcl $(ECO_SLICE)/patch.tcl --report $(ECO_SLICE)/patch.txt --anchor u_master.pending_valid --inserted 'scan_out*' > $(ECO_LOGS)/patch_list.log 2>&1)

$(ECO_STAMPS)/patch: $(ECO_STAMPS)/patch_list flow/eco/slice_patch.tcl $(SLICE_SETUP)
	$(call stage,$@,$(ECO_SLICE)/patch.tcl $(ECO_BASE_DB) $(filter-out $<,$^),$(ECO_SLICE)/1_patch.odb,$(ECO_ENV) $(call pnr_run,flow/eco/slice_patch.tcl) > $(ECO_LOGS)/patch.log 2>&1)

eco-patch: $(ECO_STAMPS)/patch

$(ECO_STAMPS)/route: $(ECO_STAMPS)/patch flow/eco/slice_route.tcl $(SLICE_SETUP)
	$(call stage,$@,$(ECO_SLICE)/1_patch.odb $(filter-out $<,$^),$(ECO_SLICE)/2_route.odb,$(ECO_ENV) $(call pnr_run,flow/eco/slice_route.tcl) > $(ECO_LOGS)/route.log 2>&1)

$(ECO_STAMPS)/repair: $(ECO_STAMPS)/route flow/eco/slice_repair.tcl $(SLICE_SETUP)
	$(call stage,$@,$(ECO_SLICE)/2_route.odb $(filter-out $<,$^),$(ECO_SLICE)/3_repair.odb,$(ECO_ENV) $(call pnr_run,flow/eco/slice_repair.tcl) > $(ECO_LOGS)/repair.log 2>&1)

$(ECO_STAMPS)/fill: $(ECO_STAMPS)/repair flow/eco/slice_fill.tcl $(SLICE_SETUP)
	$(call stage,$@,$(ECO_SLICE)/3_repair.odb $(filter-out $<,$^),$(ECO_SLICE)/final/lrm_slice.def,$(ECO_ENV) $(call pnr_run,flow/eco/slice_fill.tcl) > $(ECO_LOGS)/fill.log 2>&1)

eco-route: $(ECO_STAMPS)/fill

# The ECO report: every added, moved, resized and removed cell, and the bound
$(ECO_STAMPS)/report: $(ECO_STAMPS)/fill flow/eco/cell_list.tcl flow/eco/eco_report.py
	@mkdir -p $(ECO_SLICE)/reports
	CELL_LIST_DB=$(ECO_BASE_DB) CELL_LIST_FILE=$(ECO_SLICE)/reports/base_cells.txt $(call pnr_run,flow/eco/cell_list.tcl) > $(ECO_LOGS)/cells_base.log 2>&1
	CELL_LIST_DB=$(ECO_SLICE)/final/lrm_slice.odb CELL_LIST_FILE=$(ECO_SLICE)/reports/eco_cells.txt $(call pnr_run,flow/eco/cell_list.tcl) > $(ECO_LOGS)/cells_eco.log 2>&1
	python3 flow/eco/eco_report.py --base $(ECO_SLICE)/reports/base_cells.txt --eco $(ECO_SLICE)/reports/eco_cells.txt \
	    --limit $(ECO_CELL_LIMIT) --report $(ECO_SLICE)/reports/eco_report.txt
	@touch $@

eco-report: $(ECO_STAMPS)/report

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/fill flow/slice/gds.py
	$(call stage,$@,$(ECO_SLICE)/final/lrm_slice.def flow/slice/gds.py,$(ECO_SLICE)/final/lrm_slice.gds,$(KLAYOUT) -zz -r flow/slice/gds.py -rd in_def=$(ECO_SLICE)/final/lrm_slice.def -rd out_gds=$(ECO_SLICE)/final/lrm_slice.gds > $(ECO_LOGS)/gds.log 2>&1)

eco-gds: $(ECO_STAMPS)/gds

# Views for the top, one session a corner, as for the base
$(ECO_STAMPS)/views_%: $(ECO_STAMPS)/fill flow/slice/views.tcl $(SLICE_SETUP)
	$(call stage,$@,$(ECO_SLICE)/final/lrm_slice.odb $(filter-out $<,$^),$(ECO_SLICE)/views/lrm_slice_$*.lib,SLICE_BUILD_DIR=$(ECO_SLICE) CORNER=$* $(call pnr_run,flow/slice/views.tcl) > $(ECO_LOGS)/views_$*.log 2>&1)

eco-views: $(addprefix $(ECO_STAMPS)/views_,$(SLICE_CORNERS))

# The ECO slice's views for the top's sign-off, on its sign-off run's
# parasitics, as the base slice's are
$(ECO_STAMPS)/signoff_views_%: $(ECO_STAMPS)/fill FORCE
	$(call signoff_views_stage,$(ECO_SLICE),build/signoff/lrm_slice-eco,$*)

.PHONY: eco-signoff-views
eco-signoff-views: $(call SLICE_SIGNOFF_VIEWS,$(ECO_SLICE))

# The top keeps its own layout: its GDS is merged again with the ECO slice
ECO_TOP := $(ECO)/top

$(ECO_TOP)/final/lrm_top.gds: $(TOP_BUILD)/final/lrm_top.def flow/top/gds.py $(ECO_STAMPS)/gds eco-views
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final/lrm_top.def $(TOP_BUILD)/final/lrm_top.odb $(ECO_TOP)/final/
	$(KLAYOUT) -zz -r flow/top/gds.py -rd in_def=$(ECO_TOP)/final/lrm_top.def -rd slice_lef=$(ECO_SLICE)/views/lrm_slice.lef \
	    -rd slice_gds=$(ECO_SLICE)/final/lrm_slice.gds -rd out_gds=$@ > $(ECO_LOGS)/top_gds.log 2>&1

eco-top-gds: $(ECO_TOP)/final/lrm_top.gds

eco: eco-report eco-gds eco-views eco-top-gds
