name,figure,value
zel,bench_cycles,48015
zel,bench_pixel_rate_mpps,224
zel,bench_record_overflows,0
zel,cell_area_um2,2.5674e+06
zel,core_area_um2,5.52924e+06
zel,die_area_um2,5.60276e+06
zel,excepted_endpoints,3608
zel,exceptions,12
zel,hold_slack_ns,0.044437
zel,max_delays_ns,13.392
zel,period_ns,8.928
zel,power_mw,84.4822
zel,setup_slack_ns,0.853992
zel,synth_cells,116672
zel,timed_endpoints,95665
zel,wire_length_um,8.67455e+06
