name,figure,value
pasubio_tf,bench_fits_per_us,176.74
pasubio_tf,bench_latency_cycles,62
pasubio_tf,bench_traffic_end_ns,77324.8
pasubio_tf,bench_traffic_start_ns,75626.4
pasubio_tf,cell_area_um2,17474.8
pasubio_tf,core_area_um2,56340
pasubio_tf,die_area_um2,57479.6
pasubio_tf,excepted_endpoints,404
pasubio_tf,exceptions,23
pasubio_tf,hold_slack_ns,0.002187
pasubio_tf,max_delays_ns,10.943
pasubio_tf,period_ns,0.943
pasubio_tf,power_mw,124.454
pasubio_tf,setup_slack_ns,0.005255
pasubio_tf,synth_cells,113368
pasubio_tf,timed_endpoints,63397
pasubio_tf,wire_length_um,674512
