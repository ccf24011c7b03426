# ============================================================================
# tile_route.tcl  Detailed route of the tile with the ECO cut
# ============================================================================

# Run by the flow's run target in the ECO variant's results folder, which
# holds the frozen tile's 5_1_grt.odb. The router routes only the changed
# nets when it runs again in the session that routed the block, and routes
# a database read from disk in full. The frozen tile's route is therefore
# run again first, with the frozen thread count, and written as
# 5_2_frozen.odb, which make compares with the frozen 5_2_route.odb. The
# cut, the area recovery and the cut's repair follow, and then the frozen
# routed repair stage, whose first route in this session takes the
# changed nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_frozen.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
orfs_write_db $::env(RESULTS_DIR)/5_2_frozen.odb

global_route -start_incremental
source $::env(ECO_ROOT)/flow/eco/cut.tcl
source $::env(ECO_ROOT)/flow/eco/recover.tcl
source $::env(ECO_ROOT)/flow/eco/repair_cut.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_cut.rpt
foreach net $dead_nets {
    odb::dbNet_destroy $net
}

source $::env(ECO_ROOT)/flow/common/route_eco.tcl
