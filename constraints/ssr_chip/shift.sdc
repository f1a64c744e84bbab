set core_period 40.0
source constraints/ssr_chip/clocks.sdc

# test mode, so every domain takes the core clock through its test clock mux and the reset comes from the pad
set_case_analysis 1 [get_ports test_mode]
# scan enable held high, so only the shift paths through the scan inputs are timed
set_case_analysis 1 [get_ports scan_en]
# reset held inactive: the tester keeps rst_n high while it shifts, as the reset would clear the chains. The
# reset's test-mode paths from the pad are timed in the capture cycle (capture.sdc), not here.
set_case_analysis 1 [get_ports rst_n]

source constraints/ssr_chip/board.sdc
source constraints/ssr_chip/scan.sdc
source constraints/ssr_chip/idle_ports.sdc
source constraints/ssr_chip/asynchronous.sdc
