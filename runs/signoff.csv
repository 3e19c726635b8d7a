name,figure,value
zel,bench_cycles,48015
zel,bench_pixel_rate_mpps,224
zel,bench_record_overflows,0
zel,cell_area_um2,2.58842e+06
zel,core_area_um2,5.52924e+06
zel,die_area_um2,5.60276e+06
zel,excepted_endpoints,3608
zel,exceptions,12
zel,hold_slack_ns,0.06629
zel,max_delays_ns,13.392
zel,period_ns,8.928
zel,power_mw,86.1519
zel,setup_slack_ns,0.781093
zel,synth_cells,116672
zel,timed_endpoints,95665
zel,wire_length_um,8.74446e+06
