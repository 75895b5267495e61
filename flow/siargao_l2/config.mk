# =============================================================================
# config.mk : flow settings of the top level
# =============================================================================

TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(TOP_DIR)/../..)
COMMON   := $(ROOT_DIR)/flow/common

export DESIGN_NAME     = siargao_l2
export DESIGN_NICKNAME = siargao_l2
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Libraries and constraints
# -----------------------------------------------------------------------------

# RVT gives the flops and clock buffers; repair may take LVT and SLVT
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export SLICE_MASTER    = l2_slice

# Slice views from the build folder that make was given
BUILD                 ?= $(ROOT_DIR)/build
SLICE_BUILD           := $(BUILD)/l2_slice
export ADDITIONAL_LEFS = $(SLICE_BUILD)/l2_slice.lef
export ADDITIONAL_LIBS = $(wildcard $(SLICE_BUILD)/views/l2_slice_slow.lib)
export ADDITIONAL_GDS  = $(SLICE_BUILD)/results/6_final.gds
export SDC_FILE        = $(ROOT_DIR)/constraints/siargao_l2.func.sdc

# Corners
# Repair sees setup at the slow corner and hold at the fast one, each with
# the slice's view of that corner.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_BUILD)/views/l2_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_BUILD)/views/l2_slice_fast.lib

# Wire estimates by direction, with clock wires on M5
export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline
# The die follows from the slice outline: two slice rows and the spine set
# its height, the 3:2 aspect its width, and the east column takes what the
# slice row leaves. Channels are the widest under 12 um that keep every
# slice on the track grid. The spine is sized for the 6,200 wires measured
# across its middle, at 55% of its M2, M4 and M6 tracks.
export SPINE_HEIGHT        = 190
export SLICE_CHANNEL_MAX   = 12
export FAR_BAND_DEPTH      = 12
export CORE_MARGIN         = 2.16
export KEEPOUT_SIZE        = 40

export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/post_pdn.tcl

# Pins
# Client ports climb over the south row on M7; east and west ports enter
# the east column and the spine on M4 and M6.
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M7

# The top routes on M1 to M7 and keeps M8 and M9 for the grid
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL    = $(COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export SCAN_CHAINS           = clk_gpu:scan_in_gpu:scan_out_gpu clk_fabric:scan_in_fabric:scan_out_fabric

# -----------------------------------------------------------------------------
# Placement and clock tree
# -----------------------------------------------------------------------------

# The top's cells fill about a sixth of the spine's rows. At a target
# density of 0.60 the crossbar gathered at the spine's south edge, where the
# client buses turn into the spine, and global routing overflowed there. At
# 0.35 it spreads over the height of the spine.
export PLACE_DENSITY          = 0.35

# The isolation clamps move beside their slice pins ahead of the placement
# repair, since the nets into them take no buffer
export POST_DETAIL_PLACE_TCL  = $(TOP_DIR)/place_clamps.tcl

# Client responses climb 200 um over the south row from their output
# registers in the port bands, on M7 with no repeater, each driven by one
# buffer beside its register, which repair sizes (repair_placed.tcl).
export DIRECT_OUTPUTS         = client*_rsp_*
export DIRECT_OUTPUT_BUFFER   = BUFx12f_ASAP7_75t_L

# Client requests and response readies climb the same way into the spine,
# each on one wire to a buffer at the spine's edge above its pin
# (repair_placed.tcl)
export DIRECT_INPUTS          = client*_req_* client*_rsp_ready
export DIRECT_INPUT_BUFFER    = BUFx6f_ASAP7_75t_SL

# scan_en and scan_mode are held by case analysis, so repair leaves their
# nets alone: each gets a buffer tree of its own after placement
export PORT_TREE_PORTS        = scan_en scan_mode
export PORT_TREES_TCL         = $(COMMON)/port_trees.tcl

# Clock tree
# SLVT tree buffers, as in the slice. The slice clock gates leave the net
# before the tree is built and get a shallow branch of their own from its
# root afterwards (cts.tcl), so that each slice's registers, about 220 ps
# behind its clock pin, stand near the top's registers.
export PRE_CTS_TCL            = $(TOP_DIR)/gates_detach.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_BOUND)
export GATE_CLOCK_BUFFERS     = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Port budgets need the built tree, so repair after it waits for the SDC.
# Hold repair keeps 5 ps in hand for sign-off's own extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/cts.tcl
export LEVEL_SDC              = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 5

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------

# The channels between slices are closed below M7 to the global router,
# so that the client request climbs stay on M7 (global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/global_route.tcl

# No repair at global routing. There it inserted 15,412 hold buffers,
# most of them on scan shift paths between the subtrees of different clock
# gates, and the router then stalled at about 5,700 violations with nets
# left open (run 013). Without it the router reached no violation in
# 7 minutes, and hold is met by the repair after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1

# Timing repair on the routed top (eco.tcl), with margins for the gap
# between the flow's extraction and sign-off's
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# The request-ready outputs climb like the responses, but come from gates in
# the port bands, where repair chained buffers on them. After the repair
# rounds each takes one buffer above its pin instead, and one beside its
# gate where that stands over 40 um away (ready_outputs.tcl).
export ECO_DIRECT_OUTPUTS = client*_req_ready
export ECO_DIRECT_OUTPUT_APART = 40

# Fill only where wells need it. The spine's rows are about a sixth full
# and the east column north and south of the spine holds no cells, so
# filling every free site put 842,748 fill and decap cells into the top
# (84% of its instances), and the database that every later step reads grew
# from 269 MB to 426 MB (run 017b). Between two taps with no logic all fill
# goes; between two taps with logic, the fill on one side of the logic goes
# and the other side joins its wells to a tap. Taking out every run of fill
# left 28,285 n-wells with no tap (run 018c). Stretches under 1 um stay.
export FILL_THIN_TCL = $(COMMON)/thin_fill.tcl
export FILL_GAP_UM   = 1.0

# The slice's SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# The flow's own drop analysis would feed each rail from every top strap.
# The drop is judged at sign-off from the bump sources instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
