# jarrah_msc layout settings, read by OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/msc_slice/views
SLICE_GDS    ?= $(PROJECT_ROOT)/build/msc_slice/final/msc_slice.gds

export PLATFORM        = asap7
export DESIGN_NAME     = jarrah_msc
export DESIGN_NICKNAME = jarrah_msc
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/jarrah_msc.sdc
export SDC_MODE        = layout

# Runs must repeat exactly, so the thread count is fixed.
export NUM_CORES = 4

# Libraries and corners
# The slices are the placed slice's abstract, with one timing view per corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/msc_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/msc_slice_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/msc_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/msc_slice_FF.lib
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out: the platform's list, then every flop without a scan twin. The platform
# assigns its list plainly, so ours must override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
# The outline follows from the slice (top_outline.tcl): two rows of four slices, plain
# channels between them, and the spine sized by its worst cut.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_outline.tcl
export CORE_MARGIN_UM      = 1.08
export TOP_EDGE_GAP        = 4
export TOP_SLICE_CHANNEL   = 10
export SPINE_HEIGHT        = 90
# The NoC inputs cross a north slice on M7, about 210 um with no row beneath. Their buffers
# stand in a strip of rows along the north edge, right under the pins, so that a strong
# buffer drives each crossing instead of the port's own BUFx4 (runs/04_second_pass.rst).
export TOP_NORTH_STRIP     = 4.32
# The south strip is kept for the controller link's port buffers in the I/O ECO revision.
export TOP_SOUTH_STRIP     = 4.32
export TOP_M7_PITCH        = 15
export TOP_M7_RESERVED     = 5
export TOP_M7_VDD_OFFSET   = 7.5
export TOP_M7_VSS_OFFSET   = 12.5
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
# The chip's M8 grid lands on every M7 strap at most 15 um apart (the integration notes):
# with 30 um the top's own drop check read 2.46% at the slices' landings (runs/05_closure.rst).
export CHIP_M8_PITCH       = 15

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M7

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
# The top's own flops form chains 128 to 143; the slices' chains pass through in the RTL.
export PLACE_DENSITY                  = 0.55
export SCAN_CHAINS                    = 16
export SCAN_MAX_FLOPS                 = 2000
export SCAN_FIRST_CHAIN               = 128
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)/top_port_buffers.tcl
export TOP_STRIP_PORTS                = noc_*
export TOP_STRIP_BUFFER               = BUFx12f_ASAP7_75t_R
export TOP_PORT_BUFFER                = BUFx4_ASAP7_75t_R
export TOP_LANDING_BUFFER             = BUFx4_ASAP7_75t_R
export TOP_LANDING_GAP                = 2.5
# Every NoC crossing keeps its M7 neighbours this far away (doc/plan.rst, Floorplan).
export TOP_CROSSING_SPACING           = 0.096
export TOP_CROSSING_BAND_MARGIN       = 1.0
export TOP_UNBUFFERED_INPUTS          = clk test_mode

# Clock tree
# The spine's registers are balanced against the slices' own insertion delay, which their
# timing views carry. reg_clk is built behind its divider's gate as a branch of the same tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R \
                                $(LAYOUT_CTS_OPTIONS)
# Our own trunk takes the clock to one node per slice column, which feeds the column's two
# slices and, behind a delay chain, the top's registers of that column; every clock gate whose
# registers reach into several columns gets a copy in each, and the tree builder builds below
# the column taps and the gates alone (cts_columns_pre.tcl, cts_columns.tcl, each wrapping the
# shared hook of its step).
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_columns_pre.tcl
export CTS_BLOCK_MACROS        = msc_slice
export CTS_BLOCK_CLOCK_PIN     = clk
export CTS_BLOCK_CLOCK         = clk
export CTS_BLOCK_VIEW          = $(SLICE_VIEWS)/msc_slice_SS.lib
export CTS_BLOCK_STEP_UM       = 80
export CTS_BLOCK_BUFFER        = BUFx12_ASAP7_75t_R
export CTS_COLUMN_DELAY_STAGES = 1
export CTS_DELAY_BUFFER        = BUFx2_ASAP7_75t_R
# The register clock's gate has its handshake registers on its own leaves and the read data
# behind a second gate 200 um away; its branches are balanced in delay buffers.
export CTS_BRANCH_CLOCKS       = reg_clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_columns.tcl
export LAYOUT_SDC_FILE        = $(SDC_FILE)

# Repair and reports
# Ends that meet the hold margin get no further padding (LAYOUT_REPAIR_HOOK, in every repair
# of this level), so the margin alone covers the flow's difference from sign-off
# (runs/05_closure.rst).
export HOLD_SLACK_MARGIN   = 10
# The timing ECO holds the budgeted ports' minimum delays this much further out, for the
# flow's choice of the budgets' reference register (flow/scripts/eco_repair.tcl).
export PORT_HOLD_MARGIN    = 20
export LAYOUT_REPAIR_HOOK  = $(PROJECT_ROOT)/tools/repair_hold.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
# Hold repair after the tree may take up to 80% of the instances; the column tree needs far
# fewer (runs/05_closure.rst), but the cap stays above what the first trees took.
export HOLD_BUFFER_PERCENT = 80
export SKIP_REPORT_METRICS = 1

# Finish
# Static drop is left to sign-off, which feeds the grid from the chip's M8.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
