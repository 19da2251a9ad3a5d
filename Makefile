# Neligh-LRM build

SHELL := /bin/bash

include tools/tools.mk
-include flow/top/top.mk

BUILD := build
SLICE := $(BUILD)/slice
SLICE_STAMPS := $(SLICE)/stamps
SLICE_LOGS := $(SLICE)/logs

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-early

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
SLICE_SDC := constraints/lrm_slice_func.sdc constraints/lrm_slice_shift.sdc constraints/lrm_slice_common.sdc
SLICE_NETLIST := $(SLICE)/synth/lrm_slice.v

$(SLICE_STAMPS)/synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl
	$(call stage,$@,$^,$(SLICE_NETLIST),$(call synth_run,tools/synth_slice.tcl,$(SLICE)/synth LVT RVT) > $(SLICE_LOGS)/synth.log 2>&1)

slice-synth: $(SLICE_STAMPS)/synth

# Slice floorplan, power grid and scan swap
SLICE_SETUP := flow/slice/setup.tcl $(SLICE_SDC)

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

# Slice checks
slice-check: slice-place
	CHECK_LEVEL=slice CHECK_DB=$(SLICE)/7_place.odb $(call pnr_run,flow/common/check_floorplan.tcl)

slice-early: slice-place
	$(call signoff_run,signoff/lrm_slice.toml,--early $(SLICE)/lrm_slice_placed.def --out $(SLICE)/early)

# Continuous integration: the checks of every landing, a line each in
# scripts/ci_steps.txt, closing with a count of passed and failed steps
.PHONY: ci
ci:
	scripts/ci_steps.sh scripts/ci_steps.txt
