name,figure,value
orontes_seg,cell_area_um2,1.83428e+06
orontes_seg,core_area_um2,5.51653e+06
orontes_seg,die_area_um2,9.3636e+06
orontes_seg,excepted_endpoints,16514
orontes_seg,exceptions,26
orontes_seg,hold_slack_ns,-0.90268
orontes_seg,max_delays_ns,68
orontes_seg,period_ns,8.333
orontes_seg,setup_slack_ns,-15.1864
orontes_seg,synth_cells,168165
orontes_seg,timed_endpoints,99131
