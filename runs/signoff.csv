name,figure,value
dwf_tile,bench_site_slice_cycles,18
dwf_tile,bench_tile_multipliers,4
dwf_tile,cell_area_um2,20215
dwf_tile,core_area_um2,33312.4
dwf_tile,die_area_um2,34157.7
dwf_tile,excepted_endpoints,0
dwf_tile,exceptions,1
dwf_tile,hold_slack_ns,0.004684
dwf_tile,period_ns,0.943
dwf_tile,power_mw,54.3872
dwf_tile,setup_slack_ns,0.015909
dwf_tile,synth_cells,142980
dwf_tile,timed_endpoints,104587
dwf_tile,wire_length_um,762780
dwf_top,bench_site_slice_cycles,18
dwf_top,bench_tile_multipliers,4
dwf_top,cell_area_um2,8292.7
dwf_top,core_area_um2,424923
dwf_top,die_area_um2,427904
dwf_top,excepted_endpoints,27610
dwf_top,exceptions,17
dwf_top,hold_slack_ns,0.00451
dwf_top,max_delays_ns,12.829
dwf_top,period_ns,0.943
dwf_top,power_mw,563.136
dwf_top,setup_slack_ns,0.001083
dwf_top,site_slice_multiplier_cycles,72
dwf_top,synth_cells,32469
dwf_top,timed_endpoints,54712
dwf_top,wire_length_um,1.35771e+06
