# metal revision 1
# Bit 0 of the ID register's metal field goes from 0 to 1: the bit's net leaves its low tie for the high
# tie placed beside it.
eco_move_driver {u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell/L_LO} \
  {u_regs.g_metal_revision\[0\].u_tie.g_low.u_cell_opposite/L_HI}
