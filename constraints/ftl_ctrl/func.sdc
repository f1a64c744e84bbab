set clock_period 10.0
source constraints/ftl_ctrl/clock.sdc

# scan enable held low, so the functional data inputs of the flops are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/ftl_ctrl/drive.sdc
source constraints/ftl_ctrl/ports.sdc
