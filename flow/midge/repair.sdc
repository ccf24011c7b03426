# ============================================================================
# repair.sdc  Implementation constraints of midge for timing repair
# ============================================================================

source flow/midge/flow.sdc

# Test pins
# scan_en and test_mode are held by case analysis in both sign-off modes
# (func.sdc and shift.sdc), so no hold check starts at either pin in any
# mode. They stay free in flow.sdc only so that the scan flops' D and SI
# paths are timed together. Hold repair from them would delay the fanout
# trees of two static pins, which no mode times.
set_false_path -hold -from [get_ports {scan_en test_mode}]
