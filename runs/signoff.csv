name,figure,value
ftl_ctrl,cell_area_um2,61480.9
ftl_ctrl,core_area_um2,101483
ftl_ctrl,die_area_um2,106251
ftl_ctrl,excepted_endpoints,0
ftl_ctrl,exceptions,2
ftl_ctrl,hold_slack_ns,0.071272
ftl_ctrl,period_ns,10
ftl_ctrl,power_mw,2.65954
ftl_ctrl,setup_slack_ns,0.577904
ftl_ctrl,synth_cells,2839
ftl_ctrl,timed_endpoints,3154
ftl_ctrl,wire_length_um,198433
ssr_chip,bench_mbist_cycles,10249
ssr_chip,bench_mbist_end_ns,124635
ssr_chip,bench_mbist_start_ns,22335
ssr_chip,bench_page_clear_cycles,4403
ssr_chip,cell_area_um2,716345
ssr_chip,core_area_um2,5.79911e+06
ssr_chip,die_area_um2,9.72987e+06
ssr_chip,excepted_endpoints,878
ssr_chip,exceptions,21
ssr_chip,hold_slack_ns,0.127756
ssr_chip,max_delays_ns,10
ssr_chip,multicycles,3
ssr_chip,period_ns,10
ssr_chip,power_mw,74.1945
ssr_chip,setup_slack_ns,0.638884
ssr_chip,synth_cells,29511
ssr_chip,timed_endpoints,43481
ssr_chip,wire_length_um,5.46586e+06
