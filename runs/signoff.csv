name,figure,value
amadora_rob,bench_cycles,7323
amadora_rob,bench_egress_permille,1000
amadora_rob,bench_ingress_permille,1000
amadora_rob,bench_link_down_ingress_permille,756
amadora_rob,bench_resteer_permille,674
amadora_rob,bench_two_word_egress_permille,1000
amadora_rob,bench_two_word_ingress_permille,1000
amadora_rob,cell_area_um2,22381.6
amadora_rob,core_area_um2,74205.4
amadora_rob,die_area_um2,76680.1
amadora_rob,excepted_endpoints,1130
amadora_rob,exceptions,14
amadora_rob,hold_slack_ns,0.006211
amadora_rob,max_delays_ns,0.8
amadora_rob,period_ns,0.851
amadora_rob,power_mw,303.462
amadora_rob,setup_slack_ns,0.044516
amadora_rob,synth_cells,106078
amadora_rob,timed_endpoints,154886
amadora_rob,wire_length_um,1.29394e+06
