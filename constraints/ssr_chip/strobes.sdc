# forwarded clocks
# Each is a toggle register beside its pad, so the clock on the output port is the core clock divided by two.
foreach strobe {pb_clk nand0_we_n nand0_re_n nand1_we_n nand1_re_n} {
  create_generated_clock -name $strobe -source [get_ports clk] -divide_by 2 [get_ports $strobe]
  set_clock_uncertainty -setup 0.6 [get_clocks $strobe]
  set_clock_uncertainty -hold 0.05 [get_clocks $strobe]
}
