name,figure,value
orontes_seg,bench_merge_cycles_per_box,11.49
orontes_seg,cell_area_um2,1.84682e+06
orontes_seg,core_area_um2,6.09581e+06
orontes_seg,die_area_um2,1.01124e+07
orontes_seg,excepted_endpoints,16562
orontes_seg,exceptions,26
orontes_seg,hold_slack_ns,0.04974
orontes_seg,max_delays_ns,68
orontes_seg,period_ns,8.333
orontes_seg,power_mw,162
orontes_seg,setup_slack_ns,0.025628
orontes_seg,synth_cells,168165
orontes_seg,timed_endpoints,99041
orontes_seg,wire_length_um,6.97004e+06
