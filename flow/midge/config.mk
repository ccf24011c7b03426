# ============================================================================
# config.mk  Top level flow settings
# ============================================================================

# ORFS runs from the project root, so paths here count from there.

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = midge
export MIDGE_FLOW_SDC  = flow/midge/flow.sdc
export SDC_FILE        = flow/midge/flow.sdc

# Every top source except the tile, which stands as a black box of its views
export VERILOG_FILES = $(filter-out rtl/midge_lane.v,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/midge.json"))["files"]))'))

# Lane tile views, one Liberty file per corner, from the tile build
export MIDGE_TILE_VIEWS ?= build/midge_lane/views
export MIDGE_TILE_LEF    = $(MIDGE_TILE_VIEWS)/midge_lane.lef
export MIDGE_TILE_GDS    = $(MIDGE_TILE_VIEWS)/midge_lane.gds
export MIDGE_TILE_SLOW   = $(MIDGE_TILE_VIEWS)/midge_lane_slow.lib
export MIDGE_TILE_FAST   = $(MIDGE_TILE_VIEWS)/midge_lane_fast.lib

export ADDITIONAL_LEFS = $(MIDGE_TILE_LEF)
export ADDITIONAL_LIBS = $(MIDGE_TILE_SLOW)
export ADDITIONAL_GDS  = $(MIDGE_TILE_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MIDGE_TILE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MIDGE_TILE_FAST)

# ============================================================================
# Synthesis
# ============================================================================

# The tile's settings. The first threshold voltage named gives the
# flip-flops and clock buffers.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 941.18
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ============================================================================
# Floorplan
# ============================================================================

# The die is twelve by three bump pitches. The core starts 2.16 um inside it,
# on the site grid of 0.054 x 0.27 um.
export DIE_AREA  = 0 0 600 150
export CORE_AREA = 2.16 2.16 597.78 147.96

# Keep-out around each tile, in which no row is cut. The macro placer, which
# only finds the tiles fixed, checks each tile with its halo against the core.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO  = 2.16 2.16

export FOOTPRINT_TCL      = flow/midge/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/midge/scan_swap.tcl
export POST_MACRO_PLACE_TCL = flow/midge/regions.tcl
export PDN_TCL            = flow/midge/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = flow/midge/scan.tcl
export PRE_DETAIL_PLACE_TCL  = flow/midge/release_regions.tcl

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = flow/midge/cts.tcl
export POST_CTS_TCL           = flow/midge/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC             = flow/midge/repair.sdc

# Delay cell that hold repair alone may use, here and in the routed repair
export HOLD_CELLS             = HB4xp67_ASAP7_75t_R

# ============================================================================
# Routed repair
# ============================================================================

# Repair on the routed top with extracted parasitics (flow/common/route_eco.tcl),
# with the tile's own margins.
export ECO_SDC          = flow/midge/repair.sdc
export ECO_SLEW_MARGIN  = 5
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10
export ECO_HOLD_CELLS   = HB4xp67_ASAP7_75t_R
export ECO_MAX_FANOUT   = 64
# Each round on the top takes 16 to 20 minutes of incremental routing. The
# first release run needed a fourth round for one slew miss left by the
# third.
export ECO_ROUNDS       = 5

# ============================================================================
# Finishing
# ============================================================================

export PRE_FINAL_REPORT_TCL = flow/midge/final_report.tcl
