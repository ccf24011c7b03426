kind = "block"
kit  = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Throughput and timing loop
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 25

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 13

# Outline at RTL freeze: 64.8 x 129.6 um, upright 1:2 at 58% utilization
[[goal]]
figure = "die_area_um2"
min    = 8398
max    = 8399

[[goal]]
figure = "die_width_um"
min    = 64.8
max    = 64.8

[[goal]]
figure = "die_height_um"
min    = 129.6
max    = 129.6
