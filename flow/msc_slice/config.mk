# msc_slice layout settings, read by OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = msc_slice
export DESIGN_NICKNAME = msc_slice
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/msc_slice.sdc
export SDC_MODE        = layout

# Runs must repeat exactly, so the thread count is fixed.
export NUM_CORES = 4

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
SRAM_MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out: the platform's list, then every flop without a scan twin. The platform
# assigns its list plainly, so ours must override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
# The outline comes from the synthesized area (slice_outline.tcl): 47% of the core holds cells
# and macros, and the die width plus the top's channel is a multiple of the top's M7 pitch.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/slice_outline.tcl
export SLICE_UTILIZATION   = 47
export CORE_MARGIN_UM      = 1.08
export TOP_M7_PITCH        = 15
export TOP_SLICE_CHANNEL   = 10
export TOP_M7_VDD_OFFSET   = 7.5
export TOP_M7_VSS_OFFSET   = 12.5
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export SRAM_PAIR_CHANNEL   = 10
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/slice_pdn.tcl

# Pins
# The south-edge pins stay on M3 alone. The slice pitch of 225 um is a whole number of M3
# tracks (36 nm) but not of M5 tracks (48 nm), so pins on M5 would be off the top's track grid
# in every second column, where the router finds no way into them.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement and scan
export PLACE_DENSITY                  = 0.55
export SCAN_CHAINS                    = 16
export SCAN_MAX_FLOPS                 = 2000
export SCAN_FIRST_CHAIN               = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree
# One tree from clk, built of BUFx12 only. The SRAMs join it afterwards, each clock pin on a
# buffer of its own beside a leaf (cts_pre.tcl, cts_post.tcl). Timing repair waits until the
# constraints have been read again against the built tree.
export CTS_DETACHED_MACROS    = $(SRAM_MACROS)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R \
                                $(LAYOUT_CTS_OPTIONS)
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export LAYOUT_SDC_FILE        = $(SDC_FILE)

# Repair and reports
# Hold inside the slice reads a few picoseconds worse in flat timing across the levels than
# alone, so the slice keeps 12 ps in hand.
export HOLD_SLACK_MARGIN   = 12
export SKIP_REPORT_METRICS = 1

# Finish
# Static drop is left to sign-off, which feeds the grid where the top's straps land.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
