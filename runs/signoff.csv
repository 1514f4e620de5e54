name,figure,value
orontes_seg,bench_merge_cycles_per_box,7.83
orontes_seg,cell_area_um2,1.81722e+06
orontes_seg,core_area_um2,5.87177e+06
orontes_seg,die_area_um2,9.82391e+06
orontes_seg,excepted_endpoints,17790
orontes_seg,exceptions,26
orontes_seg,hold_slack_ns,0.053874
orontes_seg,max_delays_ns,69.5
orontes_seg,period_ns,8.333
orontes_seg,power_mw,115.55
orontes_seg,setup_slack_ns,0.02863
orontes_seg,synth_cells,147133
orontes_seg,timed_endpoints,103406
orontes_seg,wire_length_um,6.65202e+06
