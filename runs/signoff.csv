name,figure,value
pbuf,bench_cycles,12325
pbuf,bench_power_from_ns,20115.9
pbuf,bench_power_to_ns,24115.9
pbuf,bench_read_bits_per_cycle,128
pbuf,bench_write_bits_per_cycle,128
pbuf,cell_area_um2,711693
pbuf,core_area_um2,7.72762e+06
pbuf,die_area_um2,8.16435e+06
pbuf,excepted_endpoints,4852
pbuf,exceptions,16
pbuf,hold_slack_ns,0.066625
pbuf,max_delays_ns,47.407
pbuf,period_ns,7.407
pbuf,power_mw,80.2769
pbuf,setup_slack_ns,0.46462
pbuf,synth_cells,21803
pbuf,timed_endpoints,33364
pbuf,wire_length_um,3.66234e+06
pbuf_slice,bench_cycles,12325
pbuf_slice,bench_power_from_ns,20115.9
pbuf_slice,bench_power_to_ns,24115.9
pbuf_slice,bench_read_bits_per_cycle,128
pbuf_slice,bench_write_bits_per_cycle,128
pbuf_slice,cell_area_um2,405054
pbuf_slice,core_area_um2,1.49218e+06
pbuf_slice,die_area_um2,1.51443e+06
pbuf_slice,excepted_endpoints,0
pbuf_slice,exceptions,2
pbuf_slice,hold_slack_ns,0.100019
pbuf_slice,period_ns,7.407
pbuf_slice,power_mw,8.62703
pbuf_slice,setup_slack_ns,0.786994
pbuf_slice,synth_cells,12311
pbuf_slice,timed_endpoints,18944
pbuf_slice,wire_length_um,1.36678e+06
