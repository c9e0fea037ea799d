name,figure,value
redm_stream,bench_mbist_cycles,7698
redm_stream,bench_mu2_symbol_cycles,3307
redm_stream,bench_su_symbol_cycles,1669
redm_stream,cell_area_um2,4445.16
redm_stream,core_area_um2,24161.3
redm_stream,die_area_um2,24843.4
redm_stream,excepted_endpoints,0
redm_stream,exceptions,2
redm_stream,hold_slack_ns,0.014472
redm_stream,period_ns,0.9042
redm_stream,power_mw,49.0877
redm_stream,setup_slack_ns,0.026907
redm_stream,synth_cells,28690
redm_stream,timed_endpoints,41788
redm_stream,wire_length_um,253683
zircon_redm,bench_mbist_cycles,7698
zircon_redm,bench_mu2_symbol_cycles,3307
zircon_redm,bench_su_symbol_cycles,1669
zircon_redm,cell_area_um2,9037.76
zircon_redm,core_area_um2,239785
zircon_redm,die_area_um2,242133
zircon_redm,excepted_endpoints,1264
zircon_redm,exceptions,9
zircon_redm,hold_slack_ns,-0.005107
zircon_redm,max_delays_ns,0.9042
zircon_redm,period_ns,0.9042
zircon_redm,power_mw,420.072
zircon_redm,setup_slack_ns,-0.363945
zircon_redm,synth_cells,44015
zircon_redm,timed_endpoints,128138
zircon_redm,wire_length_um,900521
