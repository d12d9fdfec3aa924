name,figure,value
bayberry_bwp,bench_req_gbps,57.601
bayberry_bwp,bench_rsp_gbps,57.606
bayberry_bwp,bench_snoop_ns,6.22
bayberry_bwp,cell_area_um2,12157.4
bayberry_bwp,core_area_um2,32731.9
bayberry_bwp,die_area_um2,33638.9
bayberry_bwp,excepted_endpoints,778
bayberry_bwp,exceptions,20
bayberry_bwp,hold_slack_ns,0.009422
bayberry_bwp,max_delays_ns,1
bayberry_bwp,period_ns,1.111
bayberry_bwp,power_mw,99.8111
bayberry_bwp,setup_slack_ns,0.092972
bayberry_bwp,synth_cells,68770
bayberry_bwp,timed_endpoints,70656
bayberry_bwp,wire_length_um,941305
bayberry_bwp_eco1,bench_req_gbps,57.601
bayberry_bwp_eco1,bench_rsp_gbps,57.606
bayberry_bwp_eco1,bench_snoop_ns,6.22
bayberry_bwp_eco1,cell_area_um2,12390.6
bayberry_bwp_eco1,core_area_um2,32501
bayberry_bwp_eco1,die_area_um2,33405.6
bayberry_bwp_eco1,excepted_endpoints,778
bayberry_bwp_eco1,exceptions,20
bayberry_bwp_eco1,hold_slack_ns,0.009178
bayberry_bwp_eco1,max_delays_ns,1
bayberry_bwp_eco1,period_ns,1.111
bayberry_bwp_eco1,power_mw,100.978
bayberry_bwp_eco1,setup_slack_ns,0.058783
bayberry_bwp_eco1,synth_cells,70095
bayberry_bwp_eco1,timed_endpoints,70504
bayberry_bwp_eco1,wire_length_um,972924
bayberry_bwp_eco2,bench_req_gbps,57.601
bayberry_bwp_eco2,bench_rsp_gbps,57.606
bayberry_bwp_eco2,bench_snoop_ns,6.22
bayberry_bwp_eco2,cell_area_um2,12252.1
bayberry_bwp_eco2,core_area_um2,32501
bayberry_bwp_eco2,die_area_um2,33405.6
bayberry_bwp_eco2,excepted_endpoints,778
bayberry_bwp_eco2,exceptions,20
bayberry_bwp_eco2,hold_slack_ns,0.009335
bayberry_bwp_eco2,max_delays_ns,1
bayberry_bwp_eco2,period_ns,1.111
bayberry_bwp_eco2,power_mw,100.621
bayberry_bwp_eco2,setup_slack_ns,0.059539
bayberry_bwp_eco2,synth_cells,70095
bayberry_bwp_eco2,timed_endpoints,70504
bayberry_bwp_eco2,wire_length_um,971838
