# ============================================================================
# config.mk  Lane tile flow settings
# ============================================================================

# ORFS runs from the project root, so paths here count from there.

# ============================================================================
# Routed repair
# ============================================================================

# Repair on the routed tile with extracted parasitics (flow/common/route_eco.tcl).
# The hold margin covers the 4 to 6 ps by which hold inside a block reads
# worse in flat timing than alone. The slew margin covers the nets that the
# ECO routes again after repairing them on estimated wires.
export ECO_SDC          = flow/midge_lane/flow.sdc
export ECO_SLEW_MARGIN  = 5
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10
export ECO_MAX_FANOUT   = 64
export ECO_ROUNDS       = 3

# ============================================================================
# Design
# ============================================================================

export PLATFORM       = asap7
export DESIGN_NAME    = midge_lane
export VERILOG_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/midge_lane.json"))["files"]))')
export SDC_FILE       = flow/midge_lane/flow.sdc
export MIDGE_FLOW_SDC = flow/midge_lane/flow.sdc

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

# The first threshold voltage named gives the flip-flops and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941.18

# Flat synthesis placed 30 ps faster and 2% smaller than with the units
# kept apart. The FAx1 adder map saved 15% of area but missed by 59 ps.
export SYNTH_HIERARCHICAL     = 0

# ============================================================================
# Floorplan
# ============================================================================

# Upright 1:2 outline of 1200 sites (0.054 um) by 480 rows (0.27 um), the
# largest that the top allows. The core leaves two rows free at the south
# and north edges. With one, the outer rails kept only 4 and 6 of their 12
# vias to the M5 straps beside the signal pins on M5, and sign-off read 0.84%
# of VSS drop on a cell of the south row.
export DIE_AREA           = 0 0 64.8 129.6
export CORE_AREA          = 0 0.54 64.8 129.06

export FOOTPRINT_TCL      = flow/midge_lane/pins.tcl
export POST_FLOORPLAN_TCL = flow/midge_lane/floorplan.tcl
export PDN_TCL            = flow/midge_lane/grid.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.70

# The first routed tile broke the fast corner's 320 ps slew limit on 23 pins
# by up to 11 ps, where the slow corner met it. Repair leaves 10% of margin.
export SLEW_MARGIN           = 10
export POST_GLOBAL_PLACE_TCL = flow/midge_lane/scan.tcl
export POST_DETAIL_PLACE_TCL = flow/midge_lane/place.tcl

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = flow/midge_lane/cts.tcl
export POST_CTS_TCL           = flow/midge_lane/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
