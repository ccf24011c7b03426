# ============================================================================
# place.tcl  Lane tile fanout trees and threshold voltage mix
# ============================================================================

# Fanout trees
# A register-write enable fans out to 129 muxes across the tile. Repair read
# it within the slew limit on placement parasitics, and routed it missed slew
# by 36 ps at FF and setup by 8 ps; split after routing, it became a chain of
# two buffers and missed setup by 38 ps. Nets of more than 64 loads are split
# here into branches placed by their loads.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# Synthesis maps about a third of the cells to SLVT, over the limit of a
# quarter. Cells with 20 ps of slack to spare go back to LVT, down to a
# fifth, which leaves room for the tree and its repair.
source flow/common/vt_limit.tcl
vt_limit 0.20 20
