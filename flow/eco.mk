# I/O ECO revision of the top, on the routed base
#
# The ECO starts from the base's final database and writes nothing under the base's folders.
# Its RTL is the patched copy that eco/eco.mk makes (ECO_SRC), so that file is included first;
# its constraints are constraints/jarrah_msc_eco.sdc.

$(if $(ECO_SRC),,$(error flow/eco.mk needs eco/eco.mk included before it))

TOP_ECO_WORK    := $(BUILD)/jarrah_msc_eco
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/jarrah_msc/eco
TOP_ECO_LOGS    := $(TOP_ECO_WORK)/logs/asap7/jarrah_msc/eco
TOP_ECO_REPORTS := $(TOP_ECO_WORK)/reports/asap7/jarrah_msc/eco
TOP_ECO_FINAL   := $(TOP_ECO_WORK)/final
TOP_ECO_SDC     := constraints/jarrah_msc_eco.sdc
TOP_ECO_FLOW     = $(LAYOUT_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ECO_WORK)) \
                   FLOW_VARIANT=eco SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) SDC_FILE=$(abspath $(TOP_ECO_SDC)) \
                   ECO_SPACING_WINDOW=$(ECO_SPACING_WINDOW) ECO_AREA_WINDOW=$(ECO_AREA_WINDOW) \
                   ECO_AREA_REGISTERS=$(ECO_AREA_REGISTERS) $(if $(ECO_STOP),ECO_STOP=$(ECO_STOP))

# Half-width, in um, of the M7 window in which a crossing flanked by neighbours one track away
# is routed again on a free track (eco_io.tcl)
ECO_SPACING_WINDOW ?= 3

# With ECO_AREA_REGISTERS above 0, the link registers on the clock leaves whose buffers lie
# within ECO_AREA_WINDOW um of a leaf's buffer, in x and in y, number at most that many
# (eco_io_link.tcl). Off by default: the tenth attempt at review row 25 ran with 20 and 64 on
# another base (runs/05_closure.rst).
ECO_AREA_WINDOW ?= 20
ECO_AREA_REGISTERS ?= 0

# ECO_STOP=route stops the stage after the link edits' global route and writes that database
# (6_1_eco_global_route.odb), so that a change can be judged before detailed routing
ECO_STOP ?=

# The base's database and stitch report, read and never written
TOP_ECO_BASE_ODB    := $(TOP_RESULTS)/6_final.odb
TOP_ECO_BASE_CHAINS := $(TOP_WORK)/reports/asap7/jarrah_msc/base/scan_chains.txt

TOP_ECO_SYNTH_INPUTS  = $(BUILD)/tool_versions.txt $(ECO_RTL_FILES) $(TOP_ECO_SDC) constraints/jarrah_msc.sdc \
                        tools/synth.tcl $(SLICE_VIEW_FILES)
TOP_ECO_IO_INPUTS     = $(TOP_WORK)/finish.key $(TOP_ECO_WORK)/synth.key $(TOP_CONFIG) flow/eco.mk \
                        flow/scripts/eco_io.tcl flow/scripts/eco_io_link.tcl flow/scripts/top_port_buffers.tcl \
                        tools/repair_hold.tcl
TOP_ECO_FINISH_INPUTS = $(TOP_ECO_WORK)/io.key $(SLICE_FINAL)/msc_slice.gds

# Netlist of the ECO's RTL, synthesized as the base's is: the reference for equivalence, and the
# names and cells of the registers that the ECO adds
$(TOP_ECO_WORK)/synth.key: $(BUILD)/tool_versions.txt $(SLICE_VIEW_FILES) $(ECO_SRC)/.patched FORCE
	$(call stage_key,$(TOP_ECO_SYNTH_INPUTS))

$(TOP_ECO_WORK)/synth/jarrah_msc.v: $(TOP_ECO_WORK)/synth.key
	@mkdir -p $(@D) $(TOP_ECO_LOGS)
	$(SYNTH_RUN) -top jarrah_msc -out $(@D) -sdc $(TOP_ECO_SDC) \
	  -rtl "$(ECO_RTL_FILES)" -blackbox msc_slice -macro_lib $(SLICE_VIEWS)/msc_slice_SS.lib \
	  -macro_lef $(SLICE_VIEWS)/msc_slice.lef > $(TOP_ECO_LOGS)/1_1_synthesis.log 2>&1 \
	  || { tail -20 $(TOP_ECO_LOGS)/1_1_synthesis.log; exit 1; }

# The link's pins, crossings and registers on the base's final database, routed and repaired
# The stage's options are part of its key, so that a change of them runs it again:
# $(call stage_key_options,FILES,OPTIONS)
define stage_key_options
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "options $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(TOP_ECO_WORK)/io.key: $(TOP_WORK)/finish.key $(TOP_ECO_WORK)/synth.key FORCE
	$(call stage_key_options,$(TOP_ECO_IO_INPUTS),ECO_SPACING_WINDOW=$(ECO_SPACING_WINDOW) ECO_AREA_WINDOW=$(ECO_AREA_WINDOW) ECO_AREA_REGISTERS=$(ECO_AREA_REGISTERS) ECO_STOP=$(ECO_STOP))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_FINAL)/jarrah_msc.def $(TOP_ECO_WORK)/synth/jarrah_msc.v $(TOP_ECO_WORK)/io.key
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco_io.tcl) RUN_LOG_NAME_STEM=6_1_eco_io \
	  ECO_BASE_ODB=$(abspath $(TOP_ECO_BASE_ODB)) ECO_BASE_SCAN_CHAINS=$(abspath $(TOP_ECO_BASE_CHAINS)) \
	  ECO_SYNTH_NETLIST=$(abspath $(TOP_ECO_WORK)/synth/jarrah_msc.v)
$(TOP_ECO_REPORTS)/6_eco_io_counts.txt $(TOP_ECO_REPORTS)/scan_chains.txt: $(TOP_ECO_RESULTS)/6_1_fill.odb

$(TOP_ECO_WORK)/finish.key: $(TOP_ECO_WORK)/io.key FORCE
	$(call stage_key,$(TOP_ECO_FINISH_INPUTS))

# The routed ECO with the slices' GDS merged in, as the base's finish
$(TOP_ECO_FINAL)/jarrah_msc.def: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_WORK)/finish.key
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report do-gds
	@mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_FINAL)/jarrah_msc.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_FINAL)/jarrah_msc.v
	cp $(TOP_ECO_REPORTS)/6_eco_io_counts.txt $(TOP_ECO_FINAL)/jarrah_msc_eco_counts.txt
	cp $(TOP_ECO_REPORTS)/scan_chains.txt $(TOP_ECO_FINAL)/scan_chains.txt
	cp $(TOP_ECO_RESULTS)/6_final.def $@
$(TOP_ECO_FINAL)/jarrah_msc.gds $(TOP_ECO_FINAL)/jarrah_msc.v: $(TOP_ECO_FINAL)/jarrah_msc.def

synth-top-eco: $(TOP_ECO_WORK)/synth/jarrah_msc.v
io-top-eco: $(TOP_ECO_RESULTS)/6_1_fill.odb
finish-top-eco: $(TOP_ECO_FINAL)/jarrah_msc.def

# Cells added, moved, resized and removed against the base
report-top-eco: $(TOP_ECO_REPORTS)/6_eco_io_counts.txt
	@cat $<

.PHONY: synth-top-eco io-top-eco finish-top-eco report-top-eco
