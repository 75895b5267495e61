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

# Port budgets need the built tree, so repair after it waits for the SDC
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON)/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)
