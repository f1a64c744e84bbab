set core_period 10.0
source /opt/signoff/sdc.tcl
source constraints/ssr_chip/clocks.sdc
source constraints/ssr_chip/strobes.sdc
source constraints/ssr_chip/outside_clocks.sdc

# test inputs held in their functional state, so the test clock muxes pass the outside clocks
set_case_analysis 0 [get_ports test_mode]
# scan enable held low, so the functional data inputs of the flops are timed
set_case_analysis 0 [get_ports scan_en]
# memory BIST off, so the macros take their functional port
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

# No board drivers or loads here, because the timing model would count them into every arc. The model's
# own tables take the board's drive and load.
source constraints/ssr_chip/nand.sdc
source constraints/ssr_chip/record.sdc
source constraints/ssr_chip/playback.sdc
source constraints/ssr_chip/spi.sdc
source constraints/ssr_chip/scan.sdc
source constraints/ssr_chip/asynchronous.sdc
source constraints/ssr_chip/crossings.sdc
