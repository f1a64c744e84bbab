# the gate of u_ftl1's slot_full[0] given on Metal2 as 0.0001 um2, a thousandth of its area, which the check
# must then mark on the top's Metal2 at that pin
set model [[[[ord::get_db] findMaster ftl_ctrl] findMTerm {slot_full[0]}] getDefaultAntennaModel]
$model addGateAreaEntry 0.0001 [[ord::get_db_tech] findLayer Metal2]
