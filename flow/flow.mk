# Layout flow of both levels: synthesis, floorplan and placement

BUILD ?= build
RTL_FILES := $(sort $(wildcard rtl/*.v))

# Stage keys
# Each stage keeps its database under build/<level>/ and the next starts from it. A stage
# runs again only when the content of its inputs changes: its key holds the checksums of its
# inputs and of the previous stage's key, and is rewritten only when they differ, so the
# dates of a fresh checkout never matter.
define stage_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(BUILD)/tool_versions.txt: FORCE
	@mkdir -p $(@D)
	@$(TOOL_VERSIONS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Slice
SLICE_WORK    := $(BUILD)/msc_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/msc_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/msc_slice/base
SLICE_CONFIG  := flow/msc_slice/config.mk
SLICE_FLOW     = $(LAYOUT_MAKE) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_WORK))

SLICE_SYNTH_INPUTS     = $(BUILD)/tool_versions.txt $(RTL_FILES) constraints/msc_slice.sdc tools/synth.tcl
SLICE_FLOORPLAN_INPUTS = $(SLICE_WORK)/synth.key $(SLICE_CONFIG) flow/scripts/slice_outline.tcl \
                         flow/scripts/scan_swap.tcl flow/scripts/slice_macros.tcl \
                         flow/scripts/floorplan_procs.tcl flow/scripts/slice_pdn.tcl
SLICE_PLACE_GP_INPUTS  = $(SLICE_WORK)/floorplan.key flow/scripts/slice_pins.tcl flow/scripts/scan_stitch.tcl
SLICE_PLACE_INPUTS     = $(SLICE_WORK)/global_place.key flow/scripts/report_place.tcl

$(SLICE_WORK)/synth.key: $(BUILD)/tool_versions.txt FORCE
	$(call stage_key,$(SLICE_SYNTH_INPUTS))

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_WORK)/synth.key
	@mkdir -p $(SLICE_WORK)/synth $(SLICE_RESULTS) $(SLICE_LOGS)
	$(SYNTH_RUN) -top msc_slice -out $(SLICE_WORK)/synth -sdc constraints/msc_slice.sdc \
	  -rtl "$(RTL_FILES)" > $(SLICE_LOGS)/1_1_synthesis.log 2>&1 || { tail -20 $(SLICE_LOGS)/1_1_synthesis.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SLICE_LOGS)/1_1_synthesis.log
	cp $(SLICE_WORK)/synth/msc_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_WORK)/synth/msc_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_WORK)/floorplan.key: $(SLICE_WORK)/synth.key FORCE
	$(call stage_key,$(SLICE_FLOORPLAN_INPUTS))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_WORK)/floorplan.key
	$(SLICE_FLOW) do-floorplan

$(SLICE_WORK)/global_place.key: $(SLICE_WORK)/floorplan.key FORCE
	$(call stage_key,$(SLICE_PLACE_GP_INPUTS))

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_WORK)/global_place.key
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_WORK)/place.key: $(SLICE_WORK)/global_place.key FORCE
	$(call stage_key,$(SLICE_PLACE_INPUTS))

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_WORK)/place.key
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=3_6_report_place

$(SLICE_RESULTS)/%.def: $(SLICE_RESULTS)/%.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_def.tcl) DEF_STAGE=$* RUN_LOG_NAME_STEM=$*_write_def

# Feed points of the slice's own IR-drop run, at the crossings of the top's M7 straps
$(SLICE_WORK)/power_sources.toml: $(SLICE_RESULTS)/2_floorplan.odb flow/scripts/slice_power_sources.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/slice_power_sources.tcl) \
	  POWER_SOURCES_FILE=$(abspath $@) RUN_LOG_NAME_STEM=2_5_power_sources

# Abstract of the placed slice for the top, one corner per session
SLICE_VIEWS := $(SLICE_WORK)/views
$(SLICE_VIEWS)/msc_slice_%.lib: $(SLICE_RESULTS)/3_place.odb flow/scripts/write_abstract.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_abstract.tcl) ABSTRACT_STAGE=3_place \
	  ABSTRACT_CORNER=$* ABSTRACT_DIR=$(abspath $(SLICE_VIEWS)) RUN_LOG_NAME_STEM=3_7_abstract_$*
$(SLICE_VIEWS)/msc_slice.lef: $(SLICE_VIEWS)/msc_slice_SS.lib
views-slice: $(SLICE_VIEWS)/msc_slice.lef $(SLICE_VIEWS)/msc_slice_TT.lib $(SLICE_VIEWS)/msc_slice_FF.lib

synth-slice: $(SLICE_RESULTS)/1_synth.odb
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_WORK)/power_sources.toml
place-slice: $(SLICE_RESULTS)/3_place.odb

# CI: the slice through global placement, held to its constraints, macros and supplies
ci-slice-gpl: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/gpl_checks.tcl) RUN_LOG_NAME_STEM=3_3_gpl_checks

# CI: the netlist of that placement proved equal to the RTL, with scan shift off
$(SLICE_RESULTS)/3_3_place_gp.v: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_netlist.tcl) NETLIST_STAGE=3_3_place_gp \
	  RUN_LOG_NAME_STEM=3_3_write_netlist

ci-equivalence: ci-slice-gpl $(SLICE_RESULTS)/3_3_place_gp.v
	$(EQUIV_RUN) -top msc_slice -netlist $(SLICE_RESULTS)/3_3_place_gp.v -out $(SLICE_WORK)/equivalence \
	  -rtl "$(RTL_FILES)" -stages $(SLICE_WORK)/synth/stages -remove scan_out -constant scan_en=0 \
	  -reset rst_n=0 -reset_cycles 4

# The floorplan and scan targets, held by an open tool on the DEF of the placed slice
check-floorplan-slice: $(SLICE_RESULTS)/3_3_place_gp.def
	CHECK_LEVEL=msc_slice CHECK_DEF=$< CHECK_CONFIG=$(SLICE_CONFIG) \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SLICE_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E "FAULT|check_floorplan" $(SLICE_LOGS)/check_floorplan.log | head -40; exit 1; }
	@grep -E "utilization|scan chain 0:|check_floorplan" $(SLICE_LOGS)/check_floorplan.log

.PHONY: synth-slice floorplan-slice place-slice views-slice ci-slice-gpl ci-equivalence check-floorplan-slice

# Top
TOP_WORK    := $(BUILD)/jarrah_msc
TOP_RESULTS := $(TOP_WORK)/results/asap7/jarrah_msc/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/jarrah_msc/base
TOP_CONFIG  := flow/jarrah_msc/config.mk
TOP_FLOW     = $(LAYOUT_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
               SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
SLICE_VIEW_FILES = $(SLICE_VIEWS)/msc_slice.lef $(SLICE_VIEWS)/msc_slice_SS.lib \
                   $(SLICE_VIEWS)/msc_slice_TT.lib $(SLICE_VIEWS)/msc_slice_FF.lib

TOP_SYNTH_INPUTS     = $(BUILD)/tool_versions.txt $(RTL_FILES) constraints/jarrah_msc.sdc tools/synth.tcl \
                       $(SLICE_VIEW_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_WORK)/synth.key $(TOP_CONFIG) flow/scripts/top_outline.tcl \
                       flow/scripts/scan_swap.tcl flow/scripts/top_macros.tcl flow/scripts/floorplan_procs.tcl \
                       flow/scripts/top_pdn.tcl
TOP_PLACE_GP_INPUTS  = $(TOP_WORK)/floorplan.key flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl
TOP_PLACE_INPUTS     = $(TOP_WORK)/global_place.key flow/scripts/report_place.tcl

$(TOP_WORK)/synth.key: $(BUILD)/tool_versions.txt $(SLICE_VIEW_FILES) FORCE
	$(call stage_key,$(TOP_SYNTH_INPUTS))

# The slice is a black box with the timing of its placed abstract.
$(TOP_RESULTS)/1_synth.odb: $(TOP_WORK)/synth.key
	@mkdir -p $(TOP_WORK)/synth $(TOP_RESULTS) $(TOP_LOGS)
	$(SYNTH_RUN) -top jarrah_msc -out $(TOP_WORK)/synth -sdc constraints/jarrah_msc.sdc \
	  -rtl "$(RTL_FILES)" -blackbox msc_slice -macro_lib $(SLICE_VIEWS)/msc_slice_SS.lib \
	  -macro_lef $(SLICE_VIEWS)/msc_slice.lef > $(TOP_LOGS)/1_1_synthesis.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_1_synthesis.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(TOP_LOGS)/1_1_synthesis.log
	cp $(TOP_WORK)/synth/jarrah_msc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_WORK)/synth/jarrah_msc.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_WORK)/floorplan.key: $(TOP_WORK)/synth.key FORCE
	$(call stage_key,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/floorplan.key
	$(TOP_FLOW) do-floorplan

$(TOP_WORK)/global_place.key: $(TOP_WORK)/floorplan.key FORCE
	$(call stage_key,$(TOP_PLACE_GP_INPUTS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/global_place.key
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_WORK)/place.key: $(TOP_WORK)/global_place.key FORCE
	$(call stage_key,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/place.key
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=3_6_report_place

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_def.tcl) DEF_STAGE=$* RUN_LOG_NAME_STEM=$*_write_def

synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

check-floorplan-top: $(TOP_RESULTS)/3_place.def
	CHECK_LEVEL=jarrah_msc CHECK_DEF=$< CHECK_CONFIG=$(TOP_CONFIG) CHECK_CELLS=1 \
	  CHECK_LEFS="$(abspath $(SLICE_VIEWS)/msc_slice.lef)" \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(TOP_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E "FAULT|check_floorplan" $(TOP_LOGS)/check_floorplan.log | head -40; exit 1; }
	@grep -E "utilization|check_floorplan" $(TOP_LOGS)/check_floorplan.log

.PHONY: synth-top floorplan-top place-top check-floorplan-top
