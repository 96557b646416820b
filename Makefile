# Jarrah-MSC build
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk
include tb/unit/unit.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help test ci ci-function ci-eco ci-mutants ci-early ci-floorplan synth-top-early

help:
	@echo "make test             the checks that CI runs on every landing"
	@echo "make unit             SRAM model and clock-gate unit tests"
	@echo "make model            protocol and pipeline models (outside CI)"
	@echo "make place-slice      the slice through detailed placement"
	@echo "make place-top        the top through detailed placement"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of every level, with a manifest"

# CI entry
test: ci

ci: ci-function ci-eco ci-mutants unit ci-slice-gpl ci-equivalence ci-early ci-floorplan
	@echo "ci: every step passed"

# Lock, design description, testbench and its coverage at both levels
ci-function:
	$(SIGNOFF) run signoff/msc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_msc_slice
	$(SIGNOFF) run signoff/jarrah_msc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_jarrah_msc

# The I/O ECO revision's patch applied to a copy, and the testbench on it
ci-eco: eco-bench

# Mutants, drawn over every module of the design, and line and branch coverage of the benches
ci-mutants:
	$(SIGNOFF) run signoff/jarrah_msc.toml -j $(SIGNOFF_JOBS) --only mutants,coverage --out $(BUILD)/signoff/ci_jarrah_msc_mutants

# Constraints and taps before routing: the slice on its placed DEF, the top on its netlist
ci-early: $(SLICE_RESULTS)/3_3_place_gp.def $(TOP_WORK)/synth_early/jarrah_msc.v
	$(SIGNOFF) run signoff/msc_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_RESULTS)/3_3_place_gp.def \
	  --out $(BUILD)/signoff/ci_msc_slice_early
	$(SIGNOFF) run signoff/jarrah_msc.toml -j $(SIGNOFF_JOBS) --early $(TOP_WORK)/synth_early/jarrah_msc.v \
	  --out $(BUILD)/signoff/ci_jarrah_msc_early

# The top's netlist with the slice as a plain black box, which needs no slice views
$(TOP_WORK)/synth_early/jarrah_msc.v: $(RTL_FILES) constraints/jarrah_msc.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) -top jarrah_msc -out $(@D) -sdc constraints/jarrah_msc.sdc -rtl "$(RTL_FILES)" \
	  -blackbox msc_slice > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }

synth-top-early: $(TOP_WORK)/synth_early/jarrah_msc.v

# Floorplan, pin, macro, scan and layer targets held on the placed slice and the placed top,
# and the top's check seen to fail on bad inputs
ci-floorplan: check-floorplan-slice check-floorplan-top check-floorplan-top-bad

# Every level from a clean checkout to GDS, then the sign-off command on each, slice first, the
# I/O ECO revision after the base, and the project's own checks on the layouts of both
# revisions, the top's floorplan check among them.
# Each step runs even when an earlier one failed, and the target fails if any did.
# The steps' make is named through a variable of its own: a recipe line that names $(MAKE)
# runs under make -n as well, and this one would start every sign-off run.
SIGNOFF_STEP_MAKE = $(MAKE)
.PHONY: signoff
signoff:
	@status=0; \
	$(SIGNOFF_STEP_MAKE) finish-slice views-slice || status=1; \
	$(SIGNOFF) run signoff/msc_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/msc_slice || status=1; \
	$(SIGNOFF_STEP_MAKE) finish-top || status=1; \
	$(SIGNOFF) run signoff/jarrah_msc.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/jarrah_msc || status=1; \
	$(SIGNOFF_STEP_MAKE) finish-top-eco || status=1; \
	$(SIGNOFF) run signoff/jarrah_msc_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/jarrah_msc_eco || status=1; \
	$(SIGNOFF_STEP_MAKE) checks CHECK_STAGE=6_final || status=1; \
	$(SIGNOFF_STEP_MAKE) checks-eco || status=1; \
	exit $$status
