name,figure,value
pbuf,bench_cycles,12325
pbuf,bench_power_from_ns,20115.9
pbuf,bench_power_to_ns,24115.9
pbuf,bench_read_bits_per_cycle,128
pbuf,bench_write_bits_per_cycle,128
pbuf,cell_area_um2,714404
pbuf,core_area_um2,7.65259e+06
pbuf,die_area_um2,8.088e+06
pbuf,excepted_endpoints,4634
pbuf,exceptions,16
pbuf,hold_slack_ns,0.098474
pbuf,max_delays_ns,47.407
pbuf,period_ns,7.407
pbuf,power_mw,134.278
pbuf,setup_slack_ns,0.682626
pbuf,synth_cells,29186
pbuf,timed_endpoints,33120
pbuf,wire_length_um,3.58589e+06
pbuf_slice,bench_cycles,12325
pbuf_slice,bench_power_from_ns,20115.9
pbuf_slice,bench_power_to_ns,24115.9
pbuf_slice,bench_read_bits_per_cycle,128
pbuf_slice,bench_write_bits_per_cycle,128
pbuf_slice,cell_area_um2,395115
pbuf_slice,core_area_um2,1.47403e+06
pbuf_slice,die_area_um2,1.4961e+06
pbuf_slice,excepted_endpoints,0
pbuf_slice,exceptions,2
pbuf_slice,hold_slack_ns,0.061193
pbuf_slice,period_ns,7.407
pbuf_slice,power_mw,16.7685
pbuf_slice,setup_slack_ns,0.90977
pbuf_slice,synth_cells,13010
pbuf_slice,timed_endpoints,18724
pbuf_slice,wire_length_um,1.41245e+06
