# nand channels
# Command, address and write data change with the falling WE# edge and are held to its next rise.
foreach channel {nand0 nand1} {
  set strobe [get_clocks ${channel}_we_n]
  set driven [get_ports "${channel}_ce_n* ${channel}_cle ${channel}_ale ${channel}_wp_n ${channel}_dq*"]
  set_output_delay -clock $strobe -max 8.0 $driven
  set_output_delay -clock $strobe -min 0.0 $driven
  # The pad registers in nand_seq change on the clk edge that lowers WE#, or a cycle after it rose, and
  # never on the edge that raises it (assertion pad_registers_still_as_we_rises in nand_seq). Hold is
  # therefore checked from the clk edge after the rise.
  set_multicycle_path 1 -hold -start -to $driven

  # read data is valid 9 ns after RE# falls
  set read [get_clocks ${channel}_re_n]
  set_input_delay -clock $read -clock_fall -max 9.0 [get_ports ${channel}_dq*]
  set_input_delay -clock $read -clock_fall -min 0.0 [get_ports ${channel}_dq*]
}

# DQ is captured two core cycles after RE# falls, by a register that the sequencer enables only then
# (assertion read_capture_two_cycles_after_re_fall in nand_seq), so the read path gets two cycles.
set_multicycle_path 2 -setup -end -from [get_clocks {nand0_re_n nand1_re_n}] -to [get_clocks clk]
# the hold check stays on the edge before the capture, as for a one-cycle path
set_multicycle_path 1 -hold -end -from [get_clocks {nand0_re_n nand1_re_n}] -to [get_clocks clk]
