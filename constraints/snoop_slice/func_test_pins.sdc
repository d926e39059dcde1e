# TEST PINS
# Sign-off's functional mode holds scan_enable and test_mode at 0, as the top's does. func.sdc leaves
# both free so that the flow repairs the shift paths too.
set_case_analysis 0 [get_ports {scan_enable test_mode}]
