# Functional mode

# Scan and test off
# scan_en holds every scan flop on D and every clock gate on its enable, and test_mode keeps the
# reset synchronisers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/whistler_lss_func_base.sdc
