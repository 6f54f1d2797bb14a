name,figure,value
hrc,bench_frame_cycles,192
hrc,cell_area_um2,1.26323e+06
hrc,core_area_um2,3.7355e+06
hrc,die_area_um2,4.09545e+06
hrc,excepted_endpoints,292
hrc,exceptions,12
hrc,hold_slack_ns,0.114389
hrc,max_delays_ns,26.221
hrc,period_ns,6.221
hrc,power_mw,115.485
hrc,setup_slack_ns,0.114116
hrc,synth_cells,64039
hrc,timed_endpoints,44379
hrc,wire_length_um,3.48989e+06
hrc-adapt,bench_frame_cycles,192
hrc-adapt,cell_area_um2,1.25218e+06
hrc-adapt,core_area_um2,3.7355e+06
hrc-adapt,die_area_um2,4.09545e+06
hrc-adapt,excepted_endpoints,292
hrc-adapt,exceptions,12
hrc-adapt,hold_slack_ns,0.105164
hrc-adapt,max_delays_ns,26.221
hrc-adapt,period_ns,6.221
hrc-adapt,power_mw,112.104
hrc-adapt,setup_slack_ns,0.082528
hrc-adapt,synth_cells,64126
hrc-adapt,timed_endpoints,44359
hrc-adapt,wire_length_um,3.44335e+06
hrc-sat,bench_frame_cycles,192
hrc-sat,cell_area_um2,1.22973e+06
hrc-sat,core_area_um2,3.7355e+06
hrc-sat,die_area_um2,4.09545e+06
hrc-sat,excepted_endpoints,292
hrc-sat,exceptions,12
hrc-sat,hold_slack_ns,0.104888
hrc-sat,max_delays_ns,26.221
hrc-sat,period_ns,6.221
hrc-sat,power_mw,112.096
hrc-sat,setup_slack_ns,0.082705
hrc-sat,synth_cells,64087
hrc-sat,timed_endpoints,44359
hrc-sat,wire_length_um,3.42734e+06
hrc-spare,bench_frame_cycles,192
hrc-spare,cell_area_um2,1.25218e+06
hrc-spare,core_area_um2,3.7355e+06
hrc-spare,die_area_um2,4.09545e+06
hrc-spare,excepted_endpoints,292
hrc-spare,exceptions,12
hrc-spare,hold_slack_ns,0.105174
hrc-spare,max_delays_ns,26.221
hrc-spare,period_ns,6.221
hrc-spare,power_mw,112.104
hrc-spare,setup_slack_ns,0.08253
hrc-spare,synth_cells,64087
hrc-spare,timed_endpoints,44359
hrc-spare,wire_length_um,3.44305e+06
hrc4,bench_frame_cycles,192
hrc4,cell_area_um2,702891
hrc4,core_area_um2,2.31025e+06
hrc4,die_area_um2,2.32845e+06
hrc4,excepted_endpoints,228
hrc4,exceptions,12
hrc4,hold_slack_ns,0.079757
hrc4,max_delays_ns,26.221
hrc4,period_ns,6.221
hrc4,power_mw,58.2773
hrc4,setup_slack_ns,0.318795
hrc4,synth_cells,35761
hrc4,timed_endpoints,25365
hrc4,wire_length_um,1.75006e+06
