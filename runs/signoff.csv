name,figure,value
kedge_esp,bench_credit_to_tx_cycles,7
kedge_esp,bench_ingress_beats_per_cycle,1.83
kedge_esp,cell_area_um2,9354.69
kedge_esp,core_area_um2,201957
kedge_esp,die_area_um2,201957
kedge_esp,die_aspect,1.78156
kedge_esp,excepted_endpoints,70
kedge_esp,exceptions,12
kedge_esp,hold_slack_ns,0.002749
kedge_esp,max_delays_ns,1.25
kedge_esp,period_ns,1.25
kedge_esp,power_mw,255.326
kedge_esp,setup_slack_ns,0.000827
kedge_esp,synth_cells,47210
kedge_esp,timed_endpoints,52808
kedge_esp,wire_length_um,714063
kedge_part,bench_credit_to_tx_cycles,7
kedge_part,bench_ingress_beats_per_cycle,1.83
kedge_part,cell_area_um2,5698.08
kedge_part,core_area_um2,19348.2
kedge_part,die_area_um2,20202
kedge_part,excepted_endpoints,8
kedge_part,exceptions,4
kedge_part,hold_slack_ns,0.004325
kedge_part,period_ns,1.25
kedge_part,power_mw,30.0961
kedge_part,setup_slack_ns,0.009845
kedge_part,synth_cells,28360
kedge_part,timed_endpoints,30180
kedge_part,wire_length_um,230573
