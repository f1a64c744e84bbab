source constraints/ftl_ctrl/func.sdc

# a port that the partition does not have
set_false_path -from [get_ports no_such_port]

# an output without its delay
unset_output_delay -clock clk [get_ports busy]
