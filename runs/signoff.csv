name,figure,value
vtsar_chip,bench_carried_paths,336
vtsar_chip,bench_load_end_ns,1.71632e+06
vtsar_chip,bench_load_start_ns,1.21224e+06
vtsar_chip,cell_area_um2,887485
vtsar_chip,core_area_um2,4.63532e+06
vtsar_chip,die_area_um2,8.30016e+06
vtsar_chip,excepted_endpoints,3749
vtsar_chip,exceptions,25
vtsar_chip,hold_slack_ns,0.051337
vtsar_chip,max_delays_ns,87.153
vtsar_chip,multicycles,3
vtsar_chip,period_ns,8.573
vtsar_chip,power_mw,70.8528
vtsar_chip,setup_slack_ns,0.020765
vtsar_chip,synth_cells,38629
vtsar_chip,timed_endpoints,36918
vtsar_chip,wire_length_um,2.97434e+06
