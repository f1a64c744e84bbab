# one spare flop taken into use: its output drives a net, and it is still on no chain
/^ sg13g2_sdfrbpq_1 spare_0_12 (/s/(\.CLK(/(.Q(spare_0_13_tie_net),\n    .CLK(/
