# u_map0 clocked from a register's leaf net, with no advance
set block [ord::get_db_block]
set leaf [[[$block findInst {u_map0.dout[0]$_DFF_P_}] findITerm CLK] getNet]
set pin [[$block findInst u_map0.u_macro] findITerm A_CLK]
$pin disconnect
$pin connect $leaf
