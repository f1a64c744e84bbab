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
