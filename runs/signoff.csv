name,figure,value
pasubio_tf,bench_fits_per_us,176.74
pasubio_tf,bench_latency_cycles,62
pasubio_tf,bench_traffic_end_ns,77324.8
pasubio_tf,bench_traffic_start_ns,75626.4
pasubio_tf,cell_area_um2,17052.7
pasubio_tf,core_area_um2,56340
pasubio_tf,die_area_um2,57479.6
pasubio_tf,hold_slack_ns,-0.048692
pasubio_tf,period_ns,0.943
pasubio_tf,power_mw,123.959
pasubio_tf,setup_slack_ns,-0.012759
pasubio_tf,synth_cells,113026
pasubio_tf,wire_length_um,665356
