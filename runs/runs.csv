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
ftl_ctrl_routed_first,ftl_ctrl,clock tree,layout,0.675,0.000,0.053,,,57132,,56,ftl_ctrl_routing.rst
ftl_ctrl_routed_first,ftl_ctrl,global route,layout,0.499,0.000,0.053,0,,57469,,57,ftl_ctrl_routing.rst
ftl_ctrl_routed_first,ftl_ctrl,final,layout,0.607,0.000,0.052,,0,57469,,57,ftl_ctrl_routing.rst
ftl_ctrl_routed_first,ftl_ctrl,sign-off,func,0.766,0.000,0.070,,0,57469,,57,ftl_ctrl_routing.rst
ftl_ctrl_routed_first,ftl_ctrl,sign-off,shift,9.766,0.000,0.070,,0,57469,,57,ftl_ctrl_routing.rst
ftl_ctrl_port_buffers,ftl_ctrl,clock tree,layout,0.404,0.000,0.051,,,59227,,58,ftl_ctrl_routing.rst
ftl_ctrl_port_buffers,ftl_ctrl,global route,layout,0.294,0.000,0.060,0,,59942,,59,ftl_ctrl_routing.rst
ftl_ctrl_port_buffers,ftl_ctrl,final,layout,0.397,0.000,0.066,,0,59942,,59,ftl_ctrl_routing.rst
ftl_ctrl_port_buffers,ftl_ctrl,sign-off,func,0.536,0.000,0.084,,0,59942,3770,59.1,ftl_ctrl_routing.rst
ftl_ctrl_port_buffers,ftl_ctrl,sign-off,shift,9.536,0.000,0.084,,0,59942,3770,59.1,ftl_ctrl_routing.rst
ftl_ctrl_word_select,ftl_ctrl,clock tree,layout,0.363,0.000,0.051,,,59529,,59,ftl_ctrl_routing.rst
ftl_ctrl_word_select,ftl_ctrl,global route,layout,0.317,0.000,0.059,0,,60133,,59,ftl_ctrl_routing.rst
ftl_ctrl_word_select,ftl_ctrl,final,layout,0.422,0.000,0.059,,0,60133,,59,ftl_ctrl_routing.rst
ftl_ctrl_word_select,ftl_ctrl,sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_routing.rst
ftl_ctrl_word_select,ftl_ctrl,sign-off,shift,9.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_routing.rst
ssr_chip_first_route,ssr_chip,global route,func,-1.975,,-0.098,3056,,,,54,ssr_chip_routing.rst
ssr_chip_tree,ssr_chip,clock tree,func,0.168,0.000,0.100,,,3179047,38255,55,ssr_chip_clock_tree.rst
ssr_chip_routed,ssr_chip,global route,func,0.468,0.000,0.103,8,,3196311,,55,ssr_chip_routing.rst
ssr_chip_routed,ssr_chip,detailed route,layout,,,,,0,3198053,40323,55,ssr_chip_routing.rst
ssr_chip_routed,ssr_chip,sign-off,func,0.549,0.000,0.056,,,3198053,40323,55,ssr_chip_routing.rst
ssr_chip_routed,ssr_chip,sign-off,mbist,0.549,0.000,0.056,,,3198053,40323,55,ssr_chip_routing.rst
ssr_chip_routed,ssr_chip,sign-off,shift,0.978,0.000,0.056,,,3198053,40323,55,ssr_chip_routing.rst
placed_452bc93,ftl_ctrl,detailed placement,func,0.554,0.000,0.049,,,55651,3265,55,placed_452bc93.rst
placed_452bc93,ftl_ctrl,detailed placement,shift,9.554,0.000,0.049,,,55651,3265,55,placed_452bc93.rst
placed_452bc93,ssr_chip,detailed placement,func,0.301,0.000,-0.686,0.0989,,3144681,37298,54,placed_452bc93.rst
placed_452bc93,ssr_chip,detailed placement,mbist,0.301,0.000,-0.686,0.0989,,3144681,37298,54,placed_452bc93.rst
placed_452bc93,ssr_chip,detailed placement,shift,0.976,0.000,-0.686,0.0989,,3144681,37298,54,placed_452bc93.rst
ssr_chip_supply_ring,ssr_chip,sign-off,func,-2.550,-38.410,0.088,,0,3202159,,55.2,ssr_chip_shift_hold.rst
ssr_chip_supply_ring,ssr_chip,sign-off,mbist,-2.550,-38.410,0.088,,0,3202159,,55.2,ssr_chip_shift_hold.rst
ssr_chip_supply_ring,ssr_chip,sign-off,shift,0.990,0.000,0.088,,0,3202159,,55.2,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,sign-off,func,0.645,0.000,0.098,,0,3193989,40044,55.1,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,sign-off,mbist,0.645,0.000,0.098,,0,3193989,40044,55.1,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,sign-off,shift,0.998,0.000,0.098,,0,3193989,40044,55.1,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,flat timing,func,0.672,0.000,0.107,,,,,,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,flat timing,mbist,0.672,0.000,0.107,,,,,,ssr_chip_shift_hold.rst
ssr_chip_dq_gate,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_shift_hold.rst
ssr_chip_pad_straps,ssr_chip,sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_pad_straps,ssr_chip,sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_pad_straps,ssr_chip,sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_pad_straps,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
ssr_chip_pad_straps,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
ssr_chip_pad_straps,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
ssr_chip_partition_gates,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_signoff.rst
placed_82ab71e,ftl_ctrl,detailed placement,func,0.554,0.000,0.049,,,55651,3265,55,ssr_chip_signoff.rst
placed_82ab71e,ftl_ctrl,detailed placement,shift,9.554,0.000,0.049,,,55651,3265,55,ssr_chip_signoff.rst
placed_82ab71e,ssr_chip,detailed placement,func,0.389,0.000,-0.706,,,3144869,37339,54,ssr_chip_signoff.rst
placed_82ab71e,ssr_chip,detailed placement,mbist,0.389,0.000,-0.706,,,3144869,37339,54,ssr_chip_signoff.rst
placed_82ab71e,ssr_chip,detailed placement,shift,0.791,0.000,-0.706,,,3144869,37339,54,ssr_chip_signoff.rst
clean_6c1eff6,ftl_ctrl,sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
clean_6c1eff6,ftl_ctrl,sign-off,shift,9.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
clean_6c1eff6,ssr_chip,sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_6c1eff6,ssr_chip,sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_6c1eff6,ssr_chip,sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_6c1eff6,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
clean_6c1eff6,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
clean_6c1eff6,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_signoff.rst
clean_eec2283,ftl_ctrl,sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
clean_eec2283,ftl_ctrl,sign-off,shift,9.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
clean_eec2283,ssr_chip,sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_eec2283,ssr_chip,sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_eec2283,ssr_chip,sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
clean_eec2283,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
clean_eec2283,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
clean_eec2283,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_signoff.rst
make_5687da6,ftl_ctrl,sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
make_5687da6,ftl_ctrl,sign-off,shift,9.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
make_5687da6,ssr_chip,sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
make_5687da6,ssr_chip,sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
make_5687da6,ssr_chip,sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
release_d410765,ftl_ctrl,release sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,ftl_ctrl_signoff.rst
release_d410765,ssr_chip,release sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,ssr_chip_signoff.rst
make_5687da6,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
make_5687da6,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,ssr_chip_signoff.rst
make_5687da6,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,ssr_chip_signoff.rst
release_4627b0c,ftl_ctrl,release sign-off,func,0.558,0.000,0.070,,0,60133,3792,59.3,release_1_0.rst
release_4627b0c,ftl_ctrl,release sign-off,shift,9.558,0.000,0.070,,0,60133,3792,59.3,release_1_0.rst
release_4627b0c,ssr_chip,release sign-off,func,0.655,0.000,0.094,,0,3191769,40024,55.0,release_1_0.rst
release_4627b0c,ssr_chip,release sign-off,mbist,0.655,0.000,0.094,,0,3191769,40024,55.0,release_1_0.rst
release_4627b0c,ssr_chip,release sign-off,shift,0.997,0.000,0.094,,0,3191769,40024,55.0,release_1_0.rst
release_4627b0c,ssr_chip,flat timing,func,0.619,0.000,0.107,,,,,,release_1_0.rst
release_4627b0c,ssr_chip,flat timing,mbist,0.619,0.000,0.107,,,,,,release_1_0.rst
release_4627b0c,ssr_chip,flat timing,shift,0.985,0.000,0.107,,,,,,release_1_0.rst
capture_9ef873d,ssr_chip,flat timing,capture,0.985,0.000,0.107,,,,,,ssr_chip_capture_timing.rst
release_ff99800,ftl_ctrl,release sign-off,func,0.578,0.000,0.071,,0,61481,3888,60.6,release_1_1.rst
release_ff99800,ftl_ctrl,release sign-off,shift,9.578,0.000,0.071,,0,61481,3888,60.6,release_1_1.rst
release_ff99800,ssr_chip,release sign-off,func,0.742,0.000,0.118,,0,,42238,55.5,release_1_1.rst
release_ff99800,ssr_chip,release sign-off,mbist,0.742,0.000,0.118,,0,,42238,55.5,release_1_1.rst
release_ff99800,ssr_chip,release sign-off,shift,0.974,0.000,0.118,,0,,42238,55.5,release_1_1.rst
release_ff99800,ssr_chip,flat timing,func,0.774,0.000,0.106,,,,,,release_1_1.rst
release_ff99800,ssr_chip,flat timing,mbist,0.774,0.000,0.106,,,,,,release_1_1.rst
release_ff99800,ssr_chip,flat timing,shift,0.969,0.000,0.106,,,,,,release_1_1.rst
eco_fc02200,ssr_chip,metal-only ECO,func,0.742,0.000,0.118,,0,,42238,55.5,eco_trial.rst
trial_ee74637,ssr_chip,global route,func,,,,7,0,,,,release_1_2_fixes.rst
release_fe7c48e,ftl_ctrl,release sign-off,func,0.578,0.000,0.071,,0,61481,3888,60.6,release_1_2.rst
release_fe7c48e,ftl_ctrl,release sign-off,shift,9.578,0.000,0.071,,0,61481,3888,60.6,release_1_2.rst
release_fe7c48e,ssr_chip,release sign-off,func,0.639,0.000,0.128,10,0,,42742,55.5,release_1_2.rst
release_fe7c48e,ssr_chip,release sign-off,mbist,0.639,0.000,0.128,10,0,,42742,55.5,release_1_2.rst
release_fe7c48e,ssr_chip,release sign-off,shift,0.977,0.000,0.128,10,0,,42742,55.5,release_1_2.rst
release_fe7c48e,ssr_chip,flat timing,func,0.752,0.000,0.113,,,,,,release_1_2.rst
release_fe7c48e,ssr_chip,flat timing,mbist,0.752,0.000,0.113,,,,,,release_1_2.rst
release_fe7c48e,ssr_chip,flat timing,shift,0.974,0.000,0.113,,,,,,release_1_2.rst
release_adf5c3a,ftl_ctrl,release sign-off,func,0.662,0.000,0.074,,0,61321,3900,60.4,release_1_3.rst
release_adf5c3a,ftl_ctrl,release sign-off,shift,9.662,0.000,0.074,,0,61321,3900,60.4,release_1_3.rst
release_adf5c3a,ssr_chip,release sign-off,func,0.245,0.000,0.123,4,0,,42253,55.4,release_1_3.rst
release_adf5c3a,ssr_chip,release sign-off,mbist,0.245,0.000,0.123,4,0,,42253,55.4,release_1_3.rst
release_adf5c3a,ssr_chip,release sign-off,shift,0.981,0.000,0.123,4,0,,42253,55.4,release_1_3.rst
release_adf5c3a,ssr_chip,flat timing,func,0.460,0.000,0.113,,,,,,release_1_3.rst
release_adf5c3a,ssr_chip,flat timing,mbist,0.460,0.000,0.113,,,,,,release_1_3.rst
release_adf5c3a,ssr_chip,flat timing,shift,0.964,0.000,0.113,,,,,,release_1_3.rst
release_1a2c0d6,ftl_ctrl,release sign-off,func,0.662,0.000,0.074,,0,61321,3900,60.4,release_1_4.rst
release_1a2c0d6,ftl_ctrl,release sign-off,shift,9.662,0.000,0.074,,0,61321,3900,60.4,release_1_4.rst
release_1a2c0d6,ssr_chip,release sign-off,func,0.489,0.000,0.124,9,0,,42775,55.5,release_1_4.rst
release_1a2c0d6,ssr_chip,release sign-off,mbist,0.489,0.000,0.124,9,0,,42775,55.5,release_1_4.rst
release_1a2c0d6,ssr_chip,release sign-off,shift,0.982,0.000,0.124,9,0,,42775,55.5,release_1_4.rst
release_1a2c0d6,ssr_chip,flat timing,func,0.459,0.000,0.108,,,,,,release_1_4.rst
release_1a2c0d6,ssr_chip,flat timing,mbist,0.459,0.000,0.108,,,,,,release_1_4.rst
release_1a2c0d6,ssr_chip,flat timing,shift,0.965,0.000,0.108,,,,,,release_1_4.rst
