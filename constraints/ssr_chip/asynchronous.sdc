# asynchronous inputs and outputs
# The reset pad and R/B# enter through synchronizers, and irq is a level that the host reads at any
# time. Each is bounded by one core period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n nand0_rb_n nand1_rb_n}]
set_false_path -hold -from [get_ports {rst_n nand0_rb_n nand1_rb_n}]
set_output_delay -clock clk -max 4.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
