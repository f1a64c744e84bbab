name,figure,value
ftl_ctrl,cell_area_um2,61321.3
ftl_ctrl,core_area_um2,101483
ftl_ctrl,die_area_um2,106251
ftl_ctrl,excepted_endpoints,0
ftl_ctrl,exceptions,2
ftl_ctrl,hold_slack_ns,0.073513
ftl_ctrl,period_ns,10
ftl_ctrl,power_mw,2.64474
ftl_ctrl,setup_slack_ns,0.662268
ftl_ctrl,synth_cells,2873
ftl_ctrl,timed_endpoints,3162
ftl_ctrl,wire_length_um,209858
ssr_chip,bench_mbist_cycles,10249
ssr_chip,bench_mbist_end_ns,124635
ssr_chip,bench_mbist_start_ns,22335
ssr_chip,bench_page_clear_cycles,4403
ssr_chip,cell_area_um2,716213
ssr_chip,core_area_um2,5.79911e+06
ssr_chip,die_area_um2,9.72987e+06
ssr_chip,excepted_endpoints,878
ssr_chip,exceptions,21
ssr_chip,hold_slack_ns,0.124009
ssr_chip,max_delays_ns,10
ssr_chip,multicycles,3
ssr_chip,period_ns,10
ssr_chip,power_mw,73.393
ssr_chip,setup_slack_ns,0.488744
ssr_chip,synth_cells,29608
ssr_chip,timed_endpoints,43481
ssr_chip,wire_length_um,5.29716e+06
