name,figure,value
orontes_seg,bench_merge_cycles_per_box,6.98
orontes_seg,cell_area_um2,1.81059e+06
orontes_seg,core_area_um2,5.87177e+06
orontes_seg,die_area_um2,9.82391e+06
orontes_seg,excepted_endpoints,17752
orontes_seg,exceptions,26
orontes_seg,hold_slack_ns,0.082267
orontes_seg,max_delays_ns,69.5
orontes_seg,period_ns,8.333
orontes_seg,power_mw,116.444
orontes_seg,setup_slack_ns,0.028537
orontes_seg,synth_cells,147099
orontes_seg,timed_endpoints,103380
orontes_seg,wire_length_um,6.63178e+06
orontes_seg-eco_metal,bench_merge_cycles_per_box,6.98
orontes_seg-eco_metal,cell_area_um2,1.81059e+06
orontes_seg-eco_metal,core_area_um2,5.87177e+06
orontes_seg-eco_metal,die_area_um2,9.82391e+06
orontes_seg-eco_metal,excepted_endpoints,17752
orontes_seg-eco_metal,exceptions,26
orontes_seg-eco_metal,hold_slack_ns,0.082266
orontes_seg-eco_metal,max_delays_ns,69.5
orontes_seg-eco_metal,period_ns,8.333
orontes_seg-eco_metal,power_mw,116.445
orontes_seg-eco_metal,setup_slack_ns,0.028537
orontes_seg-eco_metal,synth_cells,147408
orontes_seg-eco_metal,timed_endpoints,103380
orontes_seg-eco_metal,wire_length_um,6.63193e+06
