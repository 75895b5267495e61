# =============================================================================
# config.mk : flow settings of the slice partition
# =============================================================================

SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR  := $(abspath $(SLICE_DIR)/../..)
COMMON    := $(ROOT_DIR)/flow/common

export DESIGN_NAME     = l2_slice
export DESIGN_NICKNAME = l2_slice
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Libraries and constraints
# -----------------------------------------------------------------------------

# RVT gives the flops and clock buffers; repair may take LVT and SLVT
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SDC_FILE        = $(ROOT_DIR)/constraints/l2_slice.func.sdc

# Corners
# Repair sees setup at the slow corner and hold at the fast one. The SRAM
# views are typical only and stand in both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire estimates, clock wires as M5
export LAYER_PARASITICS_FILE = $(COMMON)/parasitics.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline
# The core holds 12,757 um2 of macros, the 6,664 um2 of the first netlist's
# cells with scan flops, about 550 um2 of taps and repair, and nothing more
# at 63%: 31,700 um2. Its aspect makes four slices, three 12 um channels and
# the 50 um east column 1.5 times as wide as two slice rows and the 95 um
# spine are high, which gives 161.1 x 196.8 um (2,983 sites by 729 rows).
# Two banks stacked (168 um) leave a 28.8 um strip of port logic below them.
export DIE_AREA            = 0 0 163.242 198.99
export CORE_AREA           = 1.08 1.08 162.162 197.91

export PRE_FLOORPLAN_TCL   = $(COMMON)/barred_cells.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 3.1
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(SLICE_DIR)/pins.tcl
export IO_PLACER_V         = M5
export IO_PLACER_H         = M4
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# Slices route on M1 to M6; the top keeps M7 over them
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = $(COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export SCAN_CHAINS           = clk_gpu:scan_in:scan_out

# -----------------------------------------------------------------------------
# Placement and clock tree
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export POST_DETAIL_PLACE_TCL  = $(COMMON)/repair_placed.tcl

# Clock tree
# SLVT tree buffers keep the insertion delay, and with it the 5% OCV that
# every port path pays on it, near 220 ps. The SRAM clock pins leave the
# net before the tree is built and get a shallower tree of their own from
# its root afterwards, ahead of the registers (cts.tcl). A macro clock pin
# loads as much as 50 register clock pins, hence the large buffers there.
# The skew bound keeps port registers near the mean arrival.
export PRE_CTS_TCL            = $(COMMON)/macro_clocks_detach.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_BOUND)
export MACRO_CLOCK_BUFFERS    = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Port budgets need the built tree, so repair after it waits for the SDC.
# Hold repair keeps 5 ps in hand for sign-off's own extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_DIR)/cts.tcl
export LEVEL_SDC              = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 5

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------

# The fakeregfile has no layout, like the fakerams
export GDS_ALLOW_EMPTY = fake.*

# Timing repair on the routed slice (eco.tcl), with margins for the gap
# between the flow's extraction and sign-off's
export ECO_SETUP_MARGIN     = 5
export ECO_HOLD_MARGIN      = 5
# Slew and load repair margins in percent, left empty for the layouts of
# run 028, whose top was laid out on the slice's views without the repair;
# 5 covers the wires that sign-off reads up to 2% heavier (run 028l)
export ECO_SLEW_MARGIN      ?=
export ECO_CAP_MARGIN       ?=
# Clock delay of a late port register: the regular-threshold buffer (about
# 20 ps) where the register then stays within ECO_PORT_SKEW_PS of the mean
# clock arrival, else the SLVT one (about 15 ps). Sign-off allows 37 ps.
export ECO_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
export ECO_PORT_SKEW_PS      = 32
