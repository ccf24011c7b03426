# ============================================================================
# func.sdc  Functional mode constraints of midge
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 941.18 [get_ports clk_core]
create_clock -name clk_mgmt -period 6400.0 [get_ports clk_mgmt]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan and test off. The implementation constraints set
# scan_free and leave both pins open, so that shift paths get hold repair.
if {![info exists scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# The hand-off views are written without drivers (midge_views), because the
# timing model would otherwise count the driving cell into every arc.
if {![info exists ::midge_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]
set_load 4.0  [get_ports phase_code_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]

# ADC words
set_input_delay {*}$core -max 380.0 [get_ports adc_data_*]
set_input_delay {*}$core -min 0.0   [get_ports adc_data_*]

# Phase codes
set_output_delay {*}$core -max 380.0 [get_ports phase_code_*]
set_output_delay {*}$core -min 0.0   [get_ports phase_code_*]

# Decisions
set_output_delay {*}$core -max 470.0 [get_ports {dec_data_* dec_valid_*}]
set_output_delay {*}$core -min 0.0   [get_ports {dec_data_* dec_valid_*}]

# ----------------------------------------------------------------------------
# clk_mgmt interfaces
# ----------------------------------------------------------------------------
set mgmt [at_mean_arrival clk_mgmt]

# Management streams
set mgmt_inputs  [get_ports {mgmt_in_data* mgmt_in_valid mgmt_in_last mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_out_data* mgmt_out_valid mgmt_out_last mgmt_in_ready}]
set_input_delay  {*}$mgmt -max 2900.0 $mgmt_inputs
set_input_delay  {*}$mgmt -min 0.0    $mgmt_inputs
set_output_delay {*}$mgmt -max 2900.0 $mgmt_outputs
set_output_delay {*}$mgmt -min 0.0    $mgmt_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# clk_mgmt and clk_core are asynchronous. Every path between them is a request
# or acknowledge into a two-flop synchronizer, or a field held stable while its
# synchronized control is high. Each is bounded to one core period, and hold is
# not timed against an unrelated edge.
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
set_max_delay 940.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_core_n and rst_mgmt_n assert at any time and clear only the reset
# synchronizers, whose release is retimed by three flip-flops. The pin to
# synchronizer path is bounded to one core period and has no hold check.
set_max_delay 940.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]

# Each reset takes an input delay of zero against its own domain's clock, so
# that the timer places the pin in that domain. An asynchronous reset has no
# place in the period and is given no outside budget. The delay counts from
# the mean clock arrival at the registers, so the bound above holds that
# latency and the path from the pin to its synchronizer together.
set_input_delay {*}$core -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$mgmt -max 0.0 [get_ports rst_mgmt_n]
set_input_delay {*}$mgmt -min 0.0 [get_ports rst_mgmt_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain inputs and outputs carry no functional data in this mode. Each keeps
# a nominal outside budget of 100 ps against its chain's clock, so that it
# stays timed. Chains 0 to 35 shift on clk_core and chain 36 on clk_mgmt.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
    lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core -max 100.0 $core_scan_in
set_input_delay  {*}$core -min 0.0   $core_scan_in
set_output_delay {*}$core -max 100.0 $core_scan_out
set_output_delay {*}$core -min 0.0   $core_scan_out
set_input_delay  {*}$mgmt -max 100.0 [get_ports {scan_in[36]}]
set_input_delay  {*}$mgmt -min 0.0   [get_ports {scan_in[36]}]
set_output_delay {*}$mgmt -max 100.0 [get_ports {scan_out[36]}]
set_output_delay {*}$mgmt -min 0.0   [get_ports {scan_out[36]}]
