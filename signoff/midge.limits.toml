kind = "block"
kit  = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.94

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_mgmt"
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ADC words
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.38]

# Phase codes
[[timing.port]]
name      = "phase_*"
modes     = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name    = "phase_*"
load_ff = 4.0

# Decisions
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.47]

# Management streams
[[timing.port]]
name      = "mgmt_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and timing loop
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 200

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 17

# Outline at RTL freeze: 600 x 150 um on the bump grid
[[goal]]
figure = "die_area_um2"
min    = 90000
max    = 90000

[[goal]]
figure = "die_width_um"
min    = 600
max    = 600

[[goal]]
figure = "die_height_um"
min    = 150
max    = 150
