name,figure,value
rxbuf_port,bench_rx_gbps,507.4
rxbuf_port,cell_area_um2,12256.2
rxbuf_port,core_area_um2,24824.4
rxbuf_port,die_area_um2,25511.1
rxbuf_port,excepted_endpoints,260
rxbuf_port,exceptions,10
rxbuf_port,hold_slack_ns,-0.050372
rxbuf_port,max_delays_ns,0.8
rxbuf_port,multicycles,19
rxbuf_port,period_ns,0.952
rxbuf_port,power_mw,81.6836
rxbuf_port,setup_slack_ns,0.034821
rxbuf_port,synth_cells,58776
rxbuf_port,timed_endpoints,78468
rxbuf_port,wire_length_um,662861
