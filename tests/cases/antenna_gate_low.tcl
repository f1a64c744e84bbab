# the gate of u_ftl1's slot_full[0] counted from Metal2 as well, which the check must then mark
set model [[[[ord::get_db] findMaster ftl_ctrl] findMTerm {slot_full[0]}] getDefaultAntennaModel]
$model addGateAreaEntry 0.1807 [[ord::get_db_tech] findLayer Metal2]
