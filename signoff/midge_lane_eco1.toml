# ============================================================================
# midge_lane_eco1.toml  Lane tile sign-off after the timing loop ECO
# ============================================================================

# The tile's limits are those of the frozen tile. The design is the copy
# that make eco-src patches in build/eco1/src, and the layout is release
# 1.1's routed tile with the ECO of flow/eco applied.

include = "signoff/midge_lane.limits.toml"
design  = "build/eco1/src/designs/midge_lane.json"

[files]
synth = "build/midge_lane/results/asap7/midge_lane/eco1/1_2_yosys.v"
odb   = "build/midge_lane/results/asap7/midge_lane/eco1/6_final.odb"
gds   = "build/midge_lane/results/asap7/midge_lane/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Pins, pin order and outline are kept, since the top places the tile's
# abstract unchanged. Logic is left out, since the ECO changes functions.
# Netlist and placement are left out, since old cones are removed and new
# cells are placed. The clock tree is left out, since new flip-flops join
# its leaves. Wires are left out, since changed nets are routed again.
[frozen]
start  = "build/midge_lane/results/asap7/midge_lane/base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "a functional ECO of the timing loop on release 1.1's routed tile, placed unchanged at the top"

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------

# Set from the cut report of the patched synthesis and a trial of the cut
# before the ECO ran (build/midge_lane/reports/asap7/midge_lane/eco1):
# 507 new cone cells with 36 inverters and 15 new flip-flops, 852 cells of
# old cones, the 391 hold buffers of the ADC inputs replaced by 150 delay
# cells, and about 600 gates resized for area, whose nets are routed
# again. A fifth of the cone sizes is left for repair buffers. Only new and
# resized cells may move. Cell area may grow by 1.8 um2 at most, which
# keeps the tile within 59% of its 8,328.1 um2 core.
[[goal]]
figure = "cells_added"
max    = 910

[[goal]]
figure = "cells_removed"
max    = 1420

[[goal]]
figure = "cells_moved"
max    = 50

[[goal]]
figure = "nets_rerouted"
max    = 3400

[[goal]]
figure = "cell_area_um2"
max    = 4871.8

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/midge_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/midge_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# As for the frozen tile
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by placement after synthesis, and the ECO's flip-flops join the chains"

# ----------------------------------------------------------------------------
# Coverage and mutants
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "midge_lane"
text   = ["err_data <= error_fits ? first_error[7:0] : error_clipped;"]
reason = "with a 6-bit slicer level and an 8-bit sample the slicer error always lies in -128 to 127, so the clipped value is never chosen"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]",
          "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]"]
reason = "no lane register field is wider than six bits, so the tile keeps only csr_wdata[5:0] of the shared 16-bit write bus"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed views of the ECO'd tile, copied by make eco-views-commit
[[rebuilt]]
committed = "views/eco1/midge_lane/midge_lane.lef"
built     = "build/eco1/views/midge_lane/midge_lane.lef"

[[rebuilt]]
committed = "views/eco1/midge_lane/midge_lane_slow.lib"
built     = "build/eco1/views/midge_lane/midge_lane_slow.lib"

[[rebuilt]]
committed = "views/eco1/midge_lane/midge_lane_typical.lib"
built     = "build/eco1/views/midge_lane/midge_lane_typical.lib"

[[rebuilt]]
committed = "views/eco1/midge_lane/midge_lane_fast.lib"
built     = "build/eco1/views/midge_lane/midge_lane_fast.lib"
