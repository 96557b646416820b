# Tool commands of the flow, which calls them by role only

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Threads of every tool, pinned so that runs repeat exactly
TOOL_THREADS := 4

# Synthesis: gatesyn with its Tcl script, which takes -top -out -sdc -rtl [-blackbox]
# [-macro_lib] [-macro_lef] [-threads]
SYNTH_EXE := gatesyn
SYNTH_RUN  = nice $(SYNTH_EXE) tools/synth.tcl -threads $(TOOL_THREADS)

# Layout: the OpenROAD flow scripts with laypnr in place of openroad. The flow's own Yosys
# step is never called: the synthesized netlist and its SDC are handed over as 1_2_yosys.v
# and 1_2_yosys.sdc.
LAYOUT_EXE  := /usr/local/bin/laypnr
LAYOUT_MAKE  = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               OPENROAD_EXE=$(LAYOUT_EXE) OPENSTA_EXE=$(LAYOUT_EXE) \
               LAYOUT_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)"

# laypnr's tree builder spends skew on setup unless it is bounded. Registers at the ports
# must stay within 5% of the period of the mean arrival, so the tree keeps all skew under 40 ps.
LAYOUT_CTS_OPTIONS := -max_skew 40

# Equivalence: eqcheck against gatesyn's reference of the RTL
# tools/eqcheck.sh -top T -netlist N -out DIR -rtl "FILES" [-stages DIR] [-blackbox M]
#                  [-remove "PORTS"] [-constant NAME=V] [-reset NAME=V] [-reset_cycles N]
EQUIV_EXE := eqcheck
EQUIV_RUN  = nice tools/eqcheck.sh -threads $(TOOL_THREADS)

# Versions, for tools/README.rst and the stage keys of the flow
TOOL_VERSIONS = { $(SYNTH_EXE) --version; $(LAYOUT_EXE) --version; poppy --version; $(EQUIV_EXE) --version; }

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: tool-versions

# Every tool that the flow and the checks call
tool-check:
	@for tool in $(SYNTH_EXE) $(LAYOUT_EXE) $(EQUIV_EXE) poppy; do \
	  command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done

.PHONY: tool-check
