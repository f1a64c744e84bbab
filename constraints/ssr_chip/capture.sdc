# Scan capture: test_mode high and scan_en low, so every domain runs on the core clock through its test clock
# mux and the flops take their functional data for one pulse of clk. The tester pulses clk at the shift
# period. This constraint set is not one of the sign-off modes; make capture-timing times it flat.
set core_period 40.0
source constraints/ssr_chip/clocks.sdc

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ssr_chip/board.sdc
source constraints/ssr_chip/scan.sdc
source constraints/ssr_chip/idle_ports.sdc
source constraints/ssr_chip/asynchronous.sdc
