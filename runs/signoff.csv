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
zel_125,bench_cycles,48015
zel_125,bench_pixel_rate_mpps,250
zel_125,bench_record_overflows,0
zel_125,cell_area_um2,2.47217e+06
zel_125,core_area_um2,5.27039e+06
zel_125,die_area_um2,5.34217e+06
zel_125,excepted_endpoints,2090
zel_125,exceptions,12
zel_125,hold_slack_ns,0.079117
zel_125,max_delays_ns,12
zel_125,period_ns,8
zel_125,power_mw,90.4924
zel_125,setup_slack_ns,0.187499
zel_125,synth_cells,110118
zel_125,timed_endpoints,89307
zel_125,wire_length_um,8.84785e+06
zel_eco,bench_cycles,48015
zel_eco,bench_pixel_rate_mpps,224
zel_eco,bench_record_overflows,0
zel_eco,cell_area_um2,2.44627e+06
zel_eco,core_area_um2,5.27039e+06
zel_eco,die_area_um2,5.34217e+06
zel_eco,excepted_endpoints,2006
zel_eco,exceptions,12
zel_eco,hold_slack_ns,0.05135
zel_eco,max_delays_ns,13.392
zel_eco,period_ns,8.928
zel_eco,power_mw,78.7056
zel_eco,setup_slack_ns,0.524582
zel_eco,synth_cells,108312
zel_eco,timed_endpoints,89051
zel_eco,wire_length_um,8.69811e+06
zel_metal,bench_cycles,48015
zel_metal,bench_pixel_rate_mpps,224
zel_metal,bench_record_overflows,0
zel_metal,cell_area_um2,2.44627e+06
zel_metal,core_area_um2,5.27039e+06
zel_metal,die_area_um2,5.34217e+06
zel_metal,excepted_endpoints,2066
zel_metal,exceptions,12
zel_metal,hold_slack_ns,0.049674
zel_metal,max_delays_ns,13.392
zel_metal,period_ns,8.928
zel_metal,power_mw,78.9758
zel_metal,setup_slack_ns,0.460988
zel_metal,synth_cells,108784
zel_metal,timed_endpoints,89171
zel_metal,wire_length_um,8.76393e+06
