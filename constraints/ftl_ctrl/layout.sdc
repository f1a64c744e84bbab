set clock_period 10.0
source constraints/ftl_ctrl/clock.sdc

# scan_en stays free so that placement repairs the shift paths too
source constraints/ftl_ctrl/drive.sdc
source constraints/ftl_ctrl/ports.sdc
