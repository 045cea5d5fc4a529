name,figure,value
phasmid_tile,bench_cycles_per_subcarrier,32
phasmid_tile,cell_area_um2,3619.98
phasmid_tile,core_area_um2,6243.42
phasmid_tile,die_area_um2,6447.47
phasmid_tile,excepted_endpoints,0
phasmid_tile,exceptions,2
phasmid_tile,hold_slack_ns,0.009238
phasmid_tile,period_ns,1.176
phasmid_tile,power_mw,4.42299
phasmid_tile,setup_slack_ns,0.06606
phasmid_tile,synth_cells,18935
phasmid_tile,timed_endpoints,20328
phasmid_tile,wire_length_um,128700
phasmid_top,bench_cycles_per_subcarrier,32
phasmid_top,cell_area_um2,3432.79
phasmid_top,core_area_um2,40089.2
phasmid_top,die_area_um2,102805
phasmid_top,excepted_endpoints,552
phasmid_top,exceptions,10
phasmid_top,hold_slack_ns,0.008548
phasmid_top,max_delays_ns,1.176
phasmid_top,period_ns,1.176
phasmid_top,power_mw,76.4974
phasmid_top,setup_slack_ns,0.133869
phasmid_top,synth_cells,15509
phasmid_top,timed_endpoints,29015
phasmid_top,wire_length_um,335395
