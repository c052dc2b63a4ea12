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
