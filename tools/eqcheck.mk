# Equivalence of each level's last routed netlist with its RTL, by eqcheck
# Included from tools/tools.mk, before the root Makefile defines the stages,
# so the stage files are named here in full.

EQUIV_BUILD := build/eqcheck
EQUIV_THREADS ?= 4

# Both levels are proved in under 20 seconds. The budget ends the search at
# 17 minutes, and the timeout ends the run at 20 minutes whatever the tool
# does, so that a run that cannot finish fails inside CI's time.
EQUIV_BUDGET_S ?= 1020
EQUIV_TIMEOUT_S ?= 1200

# Cell libraries at SS, every threshold the layout may use
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Functional mode: scan and test held off, and the scan outputs, which the
# RTL ties low and layout stitches, left out of both sides
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

equiv_job = python3 tools/eqcheck_job.py

# $(call equiv_level,LEVEL,DESIGN_FILE,DATABASE,STAGES,LIBS,BLACKBOXES)
# One run in build/eqcheck/LEVEL: the netlist from the routed database, the
# reference from the RTL, a copy of the netlist without the scan outputs, the
# job file, then the check. Every input lies in in/ below the working folder,
# and the tool is started from the real path, since it refuses symbolic links.
define equiv_level
@rm -rf $(EQUIV_BUILD)/$(1)
@mkdir -p $(EQUIV_BUILD)/$(1)/in
@echo "$(1) equivalence: netlist of $(3)"
@NETLIST_DB=$(3) NETLIST_FILE=$(EQUIV_BUILD)/$(1)/$(1)_layout.v \
    $(PNR) -threads $(EQUIV_THREADS) -no_splash -exit flow/common/write_netlist.tcl \
    > $(EQUIV_BUILD)/$(1)/write_netlist.log 2>&1
@echo "$(1) equivalence: reference from the sources of $(2)"
@$(SYNTH) ref --top $$($(equiv_job) top $(2)) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(6)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
    -o $(EQUIV_BUILD)/$(1)/in/ref.v --findings $(EQUIV_BUILD)/$(1)/ref_findings.txt \
    $$($(equiv_job) files $(2)) > $(EQUIV_BUILD)/$(1)/ref.log 2>&1
@$(equiv_job) findings $(EQUIV_BUILD)/$(1)/ref_findings.txt
@$(equiv_job) netlist $(EQUIV_BUILD)/$(1)/$(1)_layout.v $(EQUIV_BUILD)/$(1)/in/net.v \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))
@$(equiv_job) job --design $(2) --work $(EQUIV_BUILD)/$(1) --hints $(4) $(addprefix --lib ,$(5)) \
    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
@echo "$(1) equivalence: $(call equiv_run,job.yaml) in $(EQUIV_BUILD)/$(1)"
@cd $$(realpath $(EQUIV_BUILD)/$(1)) && \
    { time timeout $(EQUIV_TIMEOUT_S) $(call equiv_run,job.yaml) > run.log 2>&1; } 2> time.txt; \
    status=$$?; \
    grep -h 'Verdict' run.log || tail -n 20 run.log; \
    [ $$status -ne 124 ] || echo "$(1) equivalence: stopped after $(EQUIV_TIMEOUT_S) s"; \
    echo "$(1) equivalence: exit $$status after $$(awk '/real/ {print $$2}' time.txt)"; \
    exit $$status
endef

.PHONY: slice-equivalence top-equivalence

# The last database of each level's flow, and the stamp or file that make
# brings up to date first
EQUIV_SLICE_DB ?= build/slice/final/lrm_slice.odb
EQUIV_SLICE_STAGE ?= build/slice/stamps/fill
EQUIV_TOP_DB ?= build/top/final/lrm_top.odb
EQUIV_TOP_STAGE ?= build/top/final/lrm_top.def

equiv_default_goal := $(.DEFAULT_GOAL)

# Slice: the SRAMs are boxes of their library
slice-equivalence: $(EQUIV_SLICE_STAGE) designs/lrm_slice.json tools/eqcheck_job.py flow/common/write_netlist.tcl
	$(call equiv_level,slice,designs/lrm_slice.json,$(EQUIV_SLICE_DB),build/slice/synth/stages, \
	    $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram_256x128.lib,)

# Top: the slices are black boxes on both sides, compared at their pins. The
# hints come from the synthesis of the RTL as it stands, which the top's
# functional ECO brought the routed top to.
top-equivalence: $(EQUIV_TOP_STAGE) design.json tools/eqcheck_job.py flow/common/write_netlist.tcl
	$(call equiv_level,top,design.json,$(EQUIV_TOP_DB),build/top/function_synth/stages, \
	    $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram7_256x256.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib,lrm_slice)



# ECO slice: the routed ECO database against the patched RTL
EQUIV_ECO_DB ?= build/eco/slice/final/lrm_slice.odb
EQUIV_ECO_STAGE ?= build/eco/slice/stamps/fill

.PHONY: eco-equivalence
eco-equivalence: $(EQUIV_ECO_STAGE) designs/lrm_slice_eco.json tools/eqcheck_job.py flow/common/write_netlist.tcl
	$(call equiv_level,slice_eco,designs/lrm_slice_eco.json,$(EQUIV_ECO_DB),build/eco/slice/synth/stages, \
	    $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram_256x128.lib,)
.DEFAULT_GOAL := $(equiv_default_goal)
