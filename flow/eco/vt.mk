# ============================================================================
# vt.mk  Settings of the threshold swap on the routed tile (vt_swap.tcl)
# ============================================================================

# Setup slack to reach at the slow corner on the extracted wires, ps, and
# the most cells that the swap may change.
VT_SWAP_MARGIN = 3
VT_SWAP_LIMIT  = 20
