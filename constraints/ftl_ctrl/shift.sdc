set clock_period 40.0
source constraints/ftl_ctrl/clock.sdc

# scan enable held high, so only the shift paths through the scan inputs are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/ftl_ctrl/drive.sdc
source constraints/ftl_ctrl/ports.sdc
