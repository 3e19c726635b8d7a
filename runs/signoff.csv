name,figure,value
zel,bench_cycles,48015
zel,bench_pixel_rate_mpps,224
zel,bench_record_overflows,0
zel,cell_area_um2,2.42173e+06
zel,core_area_um2,5.27039e+06
zel,die_area_um2,5.34217e+06
zel,excepted_endpoints,1946
zel,exceptions,12
zel,hold_slack_ns,0.052723
zel,max_delays_ns,13.392
zel,period_ns,8.928
zel,power_mw,78.2601
zel,setup_slack_ns,0.523685
zel,synth_cells,108546
zel,timed_endpoints,88565
zel,wire_length_um,8.64466e+06
