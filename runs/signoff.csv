name,figure,value
rxbuf_port,bench_rate_128,249.4
rxbuf_port,bench_rate_256,448
rxbuf_port,bench_rate_64,142.3
rxbuf_port,bench_rate_68,147.8
rxbuf_port,bench_rx_gbps,507.4
rxbuf_port,cell_area_um2,13238.3
rxbuf_port,core_area_um2,26455.2
rxbuf_port,die_area_um2,27162.9
rxbuf_port,excepted_endpoints,260
rxbuf_port,exceptions,10
rxbuf_port,hold_slack_ns,0.0102
rxbuf_port,max_delays_ns,0.8
rxbuf_port,multicycles,19
rxbuf_port,period_ns,0.952
rxbuf_port,power_mw,83.3383
rxbuf_port,setup_slack_ns,0.030326
rxbuf_port,synth_cells,64915
rxbuf_port,timed_endpoints,83204
rxbuf_port,wire_length_um,706278
