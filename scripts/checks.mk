# The project's own checks beside sign-off: scan shift, four-state reset, SLVT share, clock
# insertion delay, flat timing and the top's share of the IR drop. Included after flow/flow.mk.

include tools/four_state.mk

CHECKS_WORK := $(BUILD)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Inputs of each level
# The final netlists and DEFs of the flow, with the parasitics that sign-off extracted from
# them (one SPEF per corner). Any of these can be given on make's command line, for example
# CHECK_SLICE_NETLIST=$(SLICE_RESULTS)/3_place.v for the placed slice.
CHECK_SLICE_NETLIST    ?= $(SLICE_FINAL)/msc_slice.v
CHECK_SLICE_DEF        ?= $(SLICE_FINAL)/msc_slice.def
CHECK_SLICE_CHAINS     ?= $(SLICE_WORK)/reports/asap7/msc_slice/base/scan_chains.txt
CHECK_SLICE_PARASITICS ?= $(BUILD)/signoff/msc_slice/parasitics
CHECK_TOP_NETLIST      ?= $(TOP_FINAL)/jarrah_msc.v
CHECK_TOP_DEF          ?= $(TOP_FINAL)/jarrah_msc.def
CHECK_TOP_CHAINS       ?= $(TOP_WORK)/reports/asap7/jarrah_msc/base/scan_chains.txt
CHECK_TOP_PARASITICS   ?= $(BUILD)/signoff/jarrah_msc/parasitics
CHECK_SLICE_LEF        ?= $(SLICE_VIEWS)/msc_slice.lef
CHECK_SLICE_VIEW        = $(SLICE_VIEWS)/msc_slice_$(1).lib
# The top's constraints and limits, the base revision's unless given
CHECK_TOP_SDC          ?= constraints/jarrah_msc.sdc
CHECK_TOP_LIMITS       ?= signoff/jarrah_msc.limits.toml

# Parasitics
# Timing needs each level's extracted SPEF. CHECK_ESTIMATE=1 takes parasitics estimated from
# the DEFs' placement instead, and the reports say so. CHECK_IDEAL_CLOCKS=1 also keeps the
# clocks ideal, for a layout without a clock tree.
CHECK_ESTIMATE     ?= 0
CHECK_IDEAL_CLOCKS ?= 0
ESTIMATES           = $(CHECKS_WORK)/estimate/msc_slice.spef $(CHECKS_WORK)/estimate/jarrah_msc.spef
CHECK_SLICE_SPEF    = $(if $(filter 1,$(CHECK_ESTIMATE)),$(word 1,$(ESTIMATES)),$(CHECK_SLICE_PARASITICS)/$(1).spef)
CHECK_TOP_SPEF      = $(if $(filter 1,$(CHECK_ESTIMATE)),$(word 2,$(ESTIMATES)),$(CHECK_TOP_PARASITICS)/$(1).spef)

# Netlists of a stage, for the checks
$(SLICE_RESULTS)/%.v: $(SLICE_RESULTS)/%.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_netlist.tcl) NETLIST_STAGE=$* \
	  RUN_LOG_NAME_STEM=$*_write_netlist

$(TOP_RESULTS)/%.v: $(TOP_RESULTS)/%.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_netlist.tcl) NETLIST_STAGE=$* \
	  RUN_LOG_NAME_STEM=$*_write_netlist

# Runs one check into its log, shows its verdict lines and fails with it:
# $(call check_run,NAME,COMMAND,PREFIX)
define check_run
	@mkdir -p $(CHECKS_WORK)
	@echo "$(1): log in $(CHECKS_WORK)/$(1).log"
	@$(2) > $(CHECKS_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -E "^$(3):|[Ee]rror|ERROR|[Ff]atal|FATAL" $(CHECKS_WORK)/$(1).log | grep -v "1212" | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^$(3): PASS" $(CHECKS_WORK)/$(1).log; then \
	    echo "$(1): FAIL"; exit 1; \
	  fi
endef

.PHONY: checks check-scan-slice check-scan-top check-four-state check-slvt-slice check-slvt-top \
        check-skew-slice check-skew-top check-flat-timing check-ir-top check-ir-top-bad

checks: check-scan-slice check-scan-top check-four-state check-slvt-slice check-slvt-top \
        check-skew-slice check-skew-top check-flat-timing check-ir-top check-floorplan-top \
        check-floorplan-top-routed check-floorplan-top-bad

# Scan shift through every chain
check-scan-slice: $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_CHAINS)
	$(call check_run,scan_slice,python3 scripts/scan_shift.py --level msc_slice \
	  --netlist $(CHECK_SLICE_NETLIST) --chains $(CHECK_SLICE_CHAINS) \
	  --work $(CHECKS_WORK)/scan_slice,scan_shift)

# At the top, slice CHECK_SCAN_SLICE is simulated and the other seven stand in as empty blocks,
# whose chains are traced in the netlist but not shifted. With all eight slices Verilator had
# not built the model after two hours, against 25 minutes for one. CHECK_SCAN_SLICE= (empty)
# simulates all eight.
CHECK_SCAN_SLICE ?= 0

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_TOP_CHAINS) $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_CHAINS)
	$(call check_run,scan_top,python3 scripts/scan_shift.py --level jarrah_msc \
	  --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --slice-chains $(CHECK_SLICE_CHAINS) \
	  $(if $(CHECK_SCAN_SLICE),--slice $(CHECK_SCAN_SLICE)) --work $(CHECKS_WORK)/scan_top,scan_shift)

# Four-state reset, RTL with the SRAM models and the clock gate's cell
FOUR_STATE_FILES = $(RTL_FILES) $(sort $(wildcard sram/*.v)) \
                   $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v scripts/four_state.sv

check-four-state: check-four-state-top check-four-state-slice

check-four-state-%:
	$(call check_run,four_state_$*,$(FOUR_STATE_SIM) --top four_state_$*_tb $(FOUR_STATE_FILES),four_state)

# SLVT share of the standard cells, at most 35%
check-slvt-slice: $(CHECK_SLICE_DEF)
	$(call check_run,slvt_slice,SLVT_DEF=$(CHECK_SLICE_DEF) openroad -exit -no_init \
	  scripts/count_slvt.tcl,count_slvt)

check-slvt-top: $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF)
	$(call check_run,slvt_top,SLVT_DEF=$(CHECK_TOP_DEF) SLVT_LEFS="$(CHECK_SLICE_LEF)" \
	  SLVT_BLOCKS="msc_slice=$(CHECK_SLICE_DEF)" openroad -exit -no_init scripts/count_slvt.tcl,count_slvt)

# Clock insertion delay, the slice's view against its layout and the slices against the top
SKEW_PARASITICS = $(if $(filter 1,$(CHECK_ESTIMATE)),SKEW_ESTIMATE=1,SKEW_SPEF=$(1))

check-skew-slice: check-skew-slice-SS check-skew-slice-TT check-skew-slice-FF
check-skew-top: check-skew-top-SS check-skew-top-TT check-skew-top-FF

check-skew-slice-%: $(CHECK_SLICE_DEF)
	$(call check_run,skew_slice_$*,SKEW_LEVEL=msc_slice SKEW_CORNER=$* SKEW_DEF=$(CHECK_SLICE_DEF) \
	  $(call SKEW_PARASITICS,$(call CHECK_SLICE_SPEF,$*)) SKEW_SDC=constraints/msc_slice.sdc \
	  SKEW_LIBERTY=$(call CHECK_SLICE_VIEW,$*) openroad -exit -no_init scripts/clock_skew.tcl,clock_skew)

check-skew-top-%: $(CHECK_TOP_DEF)
	$(call check_run,skew_top_$*,SKEW_LEVEL=jarrah_msc SKEW_CORNER=$* SKEW_DEF=$(CHECK_TOP_DEF) \
	  $(call SKEW_PARASITICS,$(call CHECK_TOP_SPEF,$*)) SKEW_SDC=constraints/jarrah_msc.sdc \
	  SKEW_LEFS=$(CHECK_SLICE_LEF) SKEW_LIBERTY=$(call CHECK_SLICE_VIEW,$*) \
	  openroad -exit -no_init scripts/clock_skew.tcl,clock_skew)

# Flat timing across the hierarchy, one session for each mode and corner
FLAT_RUNS = func-SS func-FF shift-SS shift-FF

check-flat-timing: $(addprefix check-flat-,$(FLAT_RUNS))

$(CHECKS_WORK)/estimate/msc_slice.spef: $(CHECK_SLICE_DEF)
	@mkdir -p $(@D)
	FLAT_STEP=estimate FLAT_DEF=$< FLAT_SPEF=$@ openroad -exit -no_init scripts/flat_timing.tcl \
	  > $(@D)/msc_slice.log 2>&1 || { tail -5 $(@D)/msc_slice.log; exit 1; }

$(CHECKS_WORK)/estimate/jarrah_msc.spef: $(CHECK_TOP_DEF)
	@mkdir -p $(@D)
	FLAT_STEP=estimate FLAT_DEF=$< FLAT_LEFS=$(CHECK_SLICE_LEF) FLAT_SPEF=$@ openroad -exit -no_init \
	  scripts/flat_timing.tcl > $(@D)/jarrah_msc.log 2>&1 || { tail -5 $(@D)/jarrah_msc.log; exit 1; }

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
                                                    $(if $(filter 1,$(CHECK_ESTIMATE)),$(ESTIMATES))
	$(call check_run,flat_$*,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(call CHECK_TOP_SPEF,$(word 2,$(subst -, ,$*))) \
	  FLAT_SLICE_SPEF=$(call CHECK_SLICE_SPEF,$(word 2,$(subst -, ,$*))) \
	  FLAT_SDC=$(CHECK_TOP_SDC) FLAT_REPORT=$(CHECKS_WORK)/flat_$*.rpt \
	  FLAT_ESTIMATE=$(CHECK_ESTIMATE) FLAT_IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
	  sta -exit -no_init -threads 4 scripts/flat_timing.tcl,flat_timing)

# Static IR drop of the top at SS, against the top's share in its limits
# The top's grid is solved flat with each slice's own grid joined beneath its landings and loaded
# with the slice's cells and macros from its own power run. The top's share is the worst drop at
# the landings and at the top's own cells. The worst at the slices' cells is reported against
# both levels' shares together but not judged. The inputs are not prerequisites, so the check
# never starts the flow, and a missing one fails it. CHECK_IR_TOP_OPTIONS takes the script's
# other options, for example --slice-load landings to draw each slice's total at its landings.
CHECK_TOP_POWER      ?= $(BUILD)/signoff/jarrah_msc/power/instances.tsv
CHECK_SLICE_POWER    ?= $(BUILD)/signoff/msc_slice/power/instances.tsv
CHECK_SLICE_IR       ?= $(BUILD)/signoff/msc_slice/ir
CHECK_IR_TOP_OPTIONS ?=
IR_TOP = python3 scripts/ir_top.py --def $(CHECK_TOP_DEF) --power $(CHECK_TOP_POWER) \
  --sources signoff/jarrah_msc_top.toml --limits $(CHECK_TOP_LIMITS) \
  --slice-lef $(CHECK_SLICE_LEF) --slice-def $(CHECK_SLICE_DEF) --slice-power $(CHECK_SLICE_POWER) \
  --slice-config signoff/msc_slice.toml --slice-limits signoff/msc_slice.limits.toml \
  --slice-ir $(CHECK_SLICE_IR) $(CHECK_IR_TOP_OPTIONS)

check-ir-top:
	$(call check_run,ir_top,$(IR_TOP),ir_top)

# The same layout with every other M7 strap of each rail removed, which must fail
check-ir-top-bad:
	$(call check_run,ir_top_bad,$(IR_TOP) --thin-m7,ir_top)

# The I/O ECO revision's own checks, on its final layout: scan shift through the chains that
# hold the landing registers, four-state reset on the patched RTL, flat timing and the top's IR
# share. The ECO stage's netlist, DEF and chains and the ECO sign-off's extraction and power
# stand in for the base's; the slice's are the same. Its reports go to their own folder.
ECO_CHECKS_WORK = $(BUILD)/checks_eco
ECO_FOUR_STATE_FILES = $(ECO_RTL_FILES) $(sort $(wildcard sram/*.v)) \
                       $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v scripts/four_state.sv

.PHONY: checks-eco check-four-state-eco

ECO_CHECKS_MAKE = $(MAKE)

checks-eco: check-four-state-eco check-floorplan-top-eco check-floorplan-top-eco-bad
	$(ECO_CHECKS_MAKE) --no-print-directory check-scan-top check-flat-timing check-ir-top \
	  CHECKS_WORK=$(ECO_CHECKS_WORK) CHECK_TOP_NETLIST=$(TOP_ECO_FINAL)/jarrah_msc.v \
	  CHECK_TOP_DEF=$(TOP_ECO_FINAL)/jarrah_msc.def CHECK_TOP_CHAINS=$(TOP_ECO_FINAL)/scan_chains.txt \
	  CHECK_TOP_PARASITICS=$(BUILD)/signoff/jarrah_msc_eco/parasitics \
	  CHECK_TOP_POWER=$(BUILD)/signoff/jarrah_msc_eco/power/instances.tsv \
	  CHECK_TOP_SDC=$(TOP_ECO_SDC) CHECK_TOP_LIMITS=signoff/jarrah_msc_eco.limits.toml

check-four-state-eco: CHECKS_WORK = $(ECO_CHECKS_WORK)
check-four-state-eco: $(ECO_SRC)/.patched
	$(call check_run,four_state_eco,$(FOUR_STATE_SIM) --top four_state_top_tb $(ECO_FOUR_STATE_FILES),four_state)

# Port paths of a layout under the I/O ECO's constraints, setup at SS and hold at FF, by port
# group
# The ECO's sign-off holds its constraints to the 625 and 600 ps budgets through the port limits
# of its limits file, and times them. This report breaks the ports' slack down by group, and
# fails unless the worst path of each group carries the budget named here. On the base layout
# it shows what the ECO must close. It is not part of checks, and its inputs are not
# prerequisites, so it never starts the flow.
ECO_NOC_BUDGET  ?= 625
ECO_LINK_BUDGET ?= 600
ECO_BUDGET_SDC  ?= constraints/jarrah_msc_eco.sdc

.PHONY: report-eco-budgets

report-eco-budgets: report-eco-budgets-SS report-eco-budgets-FF

report-eco-budgets-%:
	$(call check_run,eco_budgets_$*,BUDGET_CORNER=$* BUDGET_NETLIST=$(CHECK_TOP_NETLIST) \
	  BUDGET_SPEF=$(call CHECK_TOP_SPEF,$*) BUDGET_SLICE_LEF=$(CHECK_SLICE_LEF) \
	  BUDGET_SLICE_LIBERTY=$(call CHECK_SLICE_VIEW,$*) BUDGET_SDC=$(ECO_BUDGET_SDC) \
	  BUDGET_NOC=$(ECO_NOC_BUDGET) BUDGET_LINK=$(ECO_LINK_BUDGET) BUDGET_REPORT=$(CHECKS_WORK)/eco_budgets_$*.rpt \
	  openroad -exit -no_init -threads 4 scripts/eco_budgets.tcl,eco_budgets)

# Standard cells of the final layouts by kind (logic, hold buffers, other repair buffers, clock
# cells, port buffers), the table of runs/runs.rst. It reads the final DEFs only, is not part of
# checks, and never starts the flow; a DEF that cannot be read whole fails it.
.PHONY: report-cell-kinds

report-cell-kinds:
	$(call check_run,cell_kinds,python3 scripts/cell_kinds.py msc_slice=$(SLICE_FINAL)/msc_slice.def \
	  jarrah_msc=$(TOP_FINAL)/jarrah_msc.def jarrah_msc_eco=$(TOP_ECO_FINAL)/jarrah_msc.def,cell_kinds)
	@sed -n '/^=/,/^cell_kinds/p' $(CHECKS_WORK)/cell_kinds.log

# Floorplan targets of the top in each revision
# The base is held on its detailed placement (check-floorplan-top, with the flow, in CI too)
# and on its routed database before the final report, which takes the routing blockages off
# the final DEF. The I/O ECO revision changed that placement on the routed base, so it is held
# on its own routed database, with the link's pins on the south edge in the base's order.
FLOORPLAN_TOP_CHECK = CHECK_LEVEL=jarrah_msc CHECK_CELLS=1 CHECK_LEFS="$(abspath $(SLICE_VIEWS)/msc_slice.lef)" \
  openroad -exit -no_init scripts/check_floorplan.tcl

$(TOP_ECO_RESULTS)/%.def: $(TOP_ECO_RESULTS)/%.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_def.tcl) DEF_STAGE=$* RUN_LOG_NAME_STEM=$*_write_def

.PHONY: check-floorplan-top-routed check-floorplan-top-eco check-floorplan-top-bad check-floorplan-top-eco-bad

check-floorplan-top-routed: $(TOP_RESULTS)/6_1_fill.def
	$(call check_run,floorplan_top_routed,CHECK_DEF=$< CHECK_CONFIG=$(TOP_CONFIG) $(FLOORPLAN_TOP_CHECK),check_floorplan)

check-floorplan-top-eco: CHECKS_WORK = $(ECO_CHECKS_WORK)
check-floorplan-top-eco: $(TOP_ECO_RESULTS)/6_1_fill.def $(TOP_FINAL)/jarrah_msc.def
	$(call check_run,floorplan_top_eco,CHECK_REVISION=eco CHECK_DEF=$< \
	  CHECK_BASE_DEF=$(TOP_FINAL)/jarrah_msc.def CHECK_CONFIG=$(TOP_CONFIG) $(FLOORPLAN_TOP_CHECK),check_floorplan)

# The same check on bad inputs, each of which must fail with its own fault: a copy of the layout
# with one fault drawn in (tests/cases/floorplan_top_bad.tcl), a copy of the settings with one
# changed, or the other revision's targets.
# $(call floorplan_bad,CASE,DEF,REVISION,CONFIG,FAULT,BASE_DEF)
define floorplan_bad
	@mkdir -p $(FLOORPLAN_BAD_WORK)
	@if [ "$(word 1,$(subst :, ,$(1)))" = draw ]; then \
	  BAD_CASE=$(word 2,$(subst :, ,$(1))) BAD_DEF_IN=$(2) BAD_DEF_OUT=$(FLOORPLAN_BAD_WORK)/$(word 2,$(subst :, ,$(1))).def \
	    BAD_LEFS="$(abspath $(SLICE_VIEWS)/msc_slice.lef)" openroad -exit -no_init tests/cases/floorplan_top_bad.tcl \
	    > $(FLOORPLAN_BAD_WORK)/$(word 2,$(subst :, ,$(1)))_draw.log 2>&1 \
	    || { echo "floorplan_top_bad: $(1): the bad input could not be drawn"; exit 1; }; \
	  def=$(FLOORPLAN_BAD_WORK)/$(word 2,$(subst :, ,$(1))).def; \
	else def=$(2); fi; \
	log=$(FLOORPLAN_BAD_WORK)/$(word 2,$(subst :, ,$(1))).log; \
	CHECK_REVISION=$(3) CHECK_DEF=$$def CHECK_BASE_DEF=$(6) CHECK_CONFIG=$(4) \
	  $(FLOORPLAN_TOP_CHECK) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "floorplan_top_bad: FAIL, $(1) passed"; exit 1; fi; \
	if ! grep -q "^check_floorplan: FAIL" $$log; then echo "floorplan_top_bad: FAIL, $(1) did not finish, see $$log"; exit 1; fi; \
	grep -E "^check_floorplan: FAULT $(5)" $$log | head -1 | sed "s/^/floorplan_top_bad: $(1) fails: /"; \
	grep -qE "^check_floorplan: FAULT $(5)" $$log || { echo "floorplan_top_bad: FAIL, $(1) failed without the fault '$(5)'"; exit 1; }
endef

FLOORPLAN_BAD_WORK = $(CHECKS_WORK)/floorplan_top_bad
FLOORPLAN_BAD_CONFIG = $(FLOORPLAN_BAD_WORK)/config_$(1).mk

# The settings with one line changed: $(call floorplan_bad_config,NAME,VARIABLE,VALUE)
define floorplan_bad_config
	@mkdir -p $(FLOORPLAN_BAD_WORK)
	@sed -E 's/^(export +$(2) *=).*/\1 $(3)/' $(TOP_CONFIG) > $(call FLOORPLAN_BAD_CONFIG,$(1))
	@grep -qE '^export +$(2) *= $(3)$$' $(call FLOORPLAN_BAD_CONFIG,$(1)) \
	  || { echo "floorplan_top_bad: FAIL, $(2) is not set in $(TOP_CONFIG)"; exit 1; }
endef

check-floorplan-top-bad: $(TOP_RESULTS)/3_place.def
	$(call floorplan_bad,draw:channel-13um,$<,base,$(TOP_CONFIG),slices: the channel between .* is 13.00 um,$<)
	$(call floorplan_bad,draw:missing-m7-band,$<,base,$(TOP_CONFIG),M7: band at .* is not 15 um from the next,$<)
	$(call floorplan_bad,draw:narrow-m7-band,$<,base,$(TOP_CONFIG),M7: band at .* is 4.000 um wide,$<)
	$(call floorplan_bad,draw:short-m7-band,$<,base,$(TOP_CONFIG),M7: band at .* not the die's height,$<)
	$(call floorplan_bad_config,channel,TOP_SLICE_CHANNEL,13)
	$(call floorplan_bad,settings:channel,$<,base,$(call FLOORPLAN_BAD_CONFIG,channel),settings: TOP_SLICE_CHANNEL is 13 um,$<)
	$(call floorplan_bad_config,band,TOP_M7_RESERVED,4)
	$(call floorplan_bad,settings:band,$<,base,$(call FLOORPLAN_BAD_CONFIG,band),settings: TOP_M7_RESERVED is 4 um,$<)
	$(call floorplan_bad,revision:eco-on-base,$<,eco,$(TOP_CONFIG),pins: mc_.* is on the east side. not south,$<)
	@echo "floorplan_top_bad: PASS, every bad input failed with its fault"

check-floorplan-top-eco-bad: CHECKS_WORK = $(ECO_CHECKS_WORK)
check-floorplan-top-eco-bad: $(TOP_ECO_RESULTS)/6_1_fill.def $(TOP_FINAL)/jarrah_msc.def
	$(call floorplan_bad,draw:link-pin-order,$<,eco,$(TOP_CONFIG),pins: the link's pins along the south edge are not in the base's order,$(TOP_FINAL)/jarrah_msc.def)
	$(call floorplan_bad,revision:base-on-eco,$<,base,$(TOP_CONFIG),pins: mc_.* is on the south side. not east,$(TOP_FINAL)/jarrah_msc.def)
	@echo "floorplan_top_bad: PASS, every bad input failed with its fault"
