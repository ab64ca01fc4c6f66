name,figure,value
ptm-base,bench_drain_tx_cycles_per_1000,3000
ptm-base,bench_line0_tx_cycles_per_1000,5350
ptm-base,bench_line1_tx_cycles_per_1000,5376
ptm-base,bench_rx_cycles_per_1000,6000
ptm-base,bench_switch_cycles,1554
ptm-base,bench_tx_cycles_per_1000,6000
ptm-base,bench_tx_link_latency,9
ptm-base,cell_area_um2,1.9649e+06
ptm-base,core_area_um2,5.70108e+06
ptm-base,die_area_um2,5.80909e+06
ptm-base,excepted_endpoints,12547
ptm-base,exceptions,20
ptm-base,hold_slack_ns,0.047934
ptm-base,max_delays_ns,54.407
ptm-base,period_ns,7.407
ptm-base,power_mw,72.0032
ptm-base,setup_slack_ns,0.169462
ptm-base,synth_cells,51688
ptm-base,timed_endpoints,89643
ptm-base,wire_length_um,6.95668e+06
ptm-eco,bench_drain_tx_cycles_per_1000,3000
ptm-eco,bench_line0_tx_cycles_per_1000,5350
ptm-eco,bench_line1_tx_cycles_per_1000,5376
ptm-eco,bench_rx_cycles_per_1000,6000
ptm-eco,bench_switch_cycles,1554
ptm-eco,bench_tx_cycles_per_1000,6000
ptm-eco,bench_tx_link_latency,9
ptm-eco,cell_area_um2,1.96785e+06
ptm-eco,core_area_um2,5.70108e+06
ptm-eco,die_area_um2,5.80909e+06
ptm-eco,eco_changes,314
ptm-eco,excepted_endpoints,12547
ptm-eco,exceptions,20
ptm-eco,hold_slack_ns,0.06305
ptm-eco,max_delays_ns,54.143
ptm-eco,period_ns,7.143
ptm-eco,power_mw,74.3302
ptm-eco,setup_slack_ns,-0.131011
ptm-eco,synth_cells,51688
ptm-eco,timed_endpoints,89643
ptm-eco,wire_length_um,6.9607e+06
