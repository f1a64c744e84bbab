set clock_period 10.0
source constraints/ftl_ctrl/clock.sdc

# no driving cell here, because the timing model would count it into every arc
source constraints/ftl_ctrl/ports.sdc
