run,level,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,record
ftl_ctrl_400,ftl_ctrl,detailed placement,layout,0.195,0.000,0.046,,,65144,,74,ftl_ctrl_outline.rst
ftl_ctrl_460,ftl_ctrl,detailed placement,func,-0.082,-1.368,0.049,0.0985,,57007,3361,56,ftl_ctrl_outline.rst
ftl_ctrl_460,ftl_ctrl,detailed placement,shift,5.918,0.000,0.049,0.0985,,57007,3361,56,ftl_ctrl_outline.rst
ssr_chip_first,ssr_chip,detailed placement,func,-10.449,-1082.469,-0.706,0.0992,,3132065,35831,54.0,ssr_chip_first_placement.rst
ssr_chip_first,ssr_chip,detailed placement,mbist,-10.449,-1082.469,-0.706,0.0992,,3132065,35831,54.0,ssr_chip_first_placement.rst
ssr_chip_first,ssr_chip,detailed placement,shift,0.002,0.000,-0.706,0.0992,,3132065,35831,54.0,ssr_chip_first_placement.rst
ssr_chip_channels,ssr_chip,detailed placement,func,-9.193,-962.696,-0.720,0.0992,,,35751,54.0,ssr_chip_first_placement.rst
ssr_chip_channels,ssr_chip,detailed placement,mbist,-9.193,-962.696,-0.720,0.0992,,,35751,54.0,ssr_chip_first_placement.rst
ssr_chip_channels,ssr_chip,detailed placement,shift,-0.419,-0.699,-0.720,0.0992,,,35751,54.0,ssr_chip_first_placement.rst
ftl_ctrl_rebuild,ftl_ctrl,detailed placement,func,-0.082,-1.368,0.049,,,57007,3361,56,ftl_ctrl_state_budgets.rst
ftl_ctrl_rebuild,ftl_ctrl,detailed placement,shift,5.918,0.000,0.049,,,57007,3361,56,ftl_ctrl_state_budgets.rst
ftl_ctrl_budgets,ftl_ctrl,detailed placement,func,0.658,0.000,0.049,0.0992,,55537,3232,55,ftl_ctrl_state_budgets.rst
ftl_ctrl_budgets,ftl_ctrl,detailed placement,shift,9.658,0.000,0.049,0.0992,,55537,3232,55,ftl_ctrl_state_budgets.rst
ssr_chip_rebuild,ssr_chip,detailed placement,func,-7.162,-172.243,-0.716,,,,36291,,ssr_chip_port_registers.rst
ssr_chip_rebuild,ssr_chip,detailed placement,mbist,-7.162,-172.243,-0.716,,,,36291,,ssr_chip_port_registers.rst
ssr_chip_rebuild,ssr_chip,detailed placement,shift,-0.659,-0.659,-0.716,,,,36291,,ssr_chip_port_registers.rst
ssr_chip_port_registers,ssr_chip,detailed placement,func,-0.164,-1.101,-1.368,0.0983,,3139851,36612,54,ssr_chip_port_registers.rst
ssr_chip_port_registers,ssr_chip,detailed placement,mbist,-0.164,-1.101,-1.368,0.0983,,3139851,36612,54,ssr_chip_port_registers.rst
ssr_chip_port_registers,ssr_chip,detailed placement,shift,0.444,0.000,-0.699,0.0983,,3139851,36612,54,ssr_chip_port_registers.rst
