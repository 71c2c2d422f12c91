name,figure,value
ossa_simt,bench_cycles,43259
ossa_simt,bench_cycles_per_instruction,9.656
ossa_simt,bench_idle_from_ns,1756.88
ossa_simt,bench_idle_to_ns,4256.88
ossa_simt,bench_partial_alt_from_ns,1754.38
ossa_simt,bench_partial_alt_to_ns,112958
ossa_simt,bench_partial_half_from_ns,1764.38
ossa_simt,bench_partial_half_to_ns,67986.9
ossa_simt,bench_workload_from_ns,1888.12
ossa_simt,bench_workload_to_ns,55188.1
ossa_simt,cell_area_um2,9936.59
ossa_simt,core_area_um2,37635.1
ossa_simt,die_area_um2,39366
ossa_simt,excepted_endpoints,592
ossa_simt,exceptions,19
ossa_simt,hold_slack_ns,0.01236
ossa_simt,max_delays_ns,1.25
ossa_simt,period_ns,1.25
ossa_simt,power_mw,48.0711
ossa_simt,setup_slack_ns,0.115021
ossa_simt,synth_cells,53404
ossa_simt,timed_endpoints,49382
ossa_simt,wire_length_um,601714
ossa_simt_900,bench_cycles,42947
ossa_simt_900,bench_cycles_per_instruction,9.586
ossa_simt_900,bench_idle_from_ns,1757.52
ossa_simt_900,bench_idle_to_ns,3981.52
ossa_simt_900,bench_ls_cycles_per_row,1
ossa_simt_900,bench_partial_alt_from_ns,1754.18
ossa_simt_900,bench_partial_alt_to_ns,100556
ossa_simt_900,bench_partial_half_from_ns,1763.08
ossa_simt_900,bench_partial_half_to_ns,60661.3
ossa_simt_900,bench_workload_from_ns,1873.06
ossa_simt_900,bench_workload_to_ns,48701.7
ossa_simt_900,cell_area_um2,10106.5
ossa_simt_900,core_area_um2,37635.1
ossa_simt_900,die_area_um2,39366
ossa_simt_900,excepted_endpoints,592
ossa_simt_900,exceptions,19
ossa_simt_900,hold_slack_ns,0.012005
ossa_simt_900,max_delays_ns,1.111
ossa_simt_900,period_ns,1.111
ossa_simt_900,power_mw,53.4987
ossa_simt_900,setup_slack_ns,0.024782
ossa_simt_900,synth_cells,54172
ossa_simt_900,timed_endpoints,51566
ossa_simt_900,wire_length_um,630479
ossa_simt_900_fix,bench_cycles,635292
ossa_simt_900_fix,bench_cycles_per_instruction,9.254
ossa_simt_900_fix,bench_idle_from_ns,1757.52
ossa_simt_900_fix,bench_idle_to_ns,3981.52
ossa_simt_900_fix,bench_ls_cycles_per_row,1
ossa_simt_900_fix,bench_partial_alt_from_ns,1754.18
ossa_simt_900_fix,bench_partial_alt_to_ns,102265
ossa_simt_900_fix,bench_partial_half_from_ns,1763.08
ossa_simt_900_fix,bench_partial_half_to_ns,62359.3
ossa_simt_900_fix,bench_workload_from_ns,1873.06
ossa_simt_900_fix,bench_workload_to_ns,40762
ossa_simt_900_fix,cell_area_um2,10180.6
ossa_simt_900_fix,core_area_um2,37635.1
ossa_simt_900_fix,die_area_um2,39366
ossa_simt_900_fix,excepted_endpoints,592
ossa_simt_900_fix,exceptions,19
ossa_simt_900_fix,hold_slack_ns,0.009658
ossa_simt_900_fix,max_delays_ns,1.111
ossa_simt_900_fix,period_ns,1.111
ossa_simt_900_fix,power_mw,52.6159
ossa_simt_900_fix,setup_slack_ns,0.032355
ossa_simt_900_fix,synth_cells,54677
ossa_simt_900_fix,timed_endpoints,51678
ossa_simt_900_fix,wire_length_um,638312
ossa_simt_900_spare,bench_cycles,42947
ossa_simt_900_spare,bench_cycles_per_instruction,9.586
ossa_simt_900_spare,bench_idle_from_ns,1757.52
ossa_simt_900_spare,bench_idle_to_ns,3981.52
ossa_simt_900_spare,bench_ls_cycles_per_row,1
ossa_simt_900_spare,bench_partial_alt_from_ns,1754.18
ossa_simt_900_spare,bench_partial_alt_to_ns,100556
ossa_simt_900_spare,bench_partial_half_from_ns,1763.08
ossa_simt_900_spare,bench_partial_half_to_ns,60661.3
ossa_simt_900_spare,bench_workload_from_ns,1873.06
ossa_simt_900_spare,bench_workload_to_ns,48701.7
ossa_simt_900_spare,cell_area_um2,10245.7
ossa_simt_900_spare,core_area_um2,37635.1
ossa_simt_900_spare,die_area_um2,39366
ossa_simt_900_spare,excepted_endpoints,592
ossa_simt_900_spare,exceptions,19
ossa_simt_900_spare,hold_slack_ns,0.012005
ossa_simt_900_spare,max_delays_ns,1.111
ossa_simt_900_spare,period_ns,1.111
ossa_simt_900_spare,power_mw,53.5006
ossa_simt_900_spare,setup_slack_ns,0.025319
ossa_simt_900_spare,synth_cells,54172
ossa_simt_900_spare,timed_endpoints,51566
ossa_simt_900_spare,wire_length_um,631531
ossa_simt_eco1,bench_cycles,43000
ossa_simt_eco1,bench_cycles_per_instruction,9.598
ossa_simt_eco1,bench_idle_from_ns,1756.88
ossa_simt_eco1,bench_idle_to_ns,4256.88
ossa_simt_eco1,bench_ls_cycles_per_row,1
ossa_simt_eco1,bench_partial_alt_from_ns,1754.38
ossa_simt_eco1,bench_partial_alt_to_ns,112818
ossa_simt_eco1,bench_partial_half_from_ns,1764.38
ossa_simt_eco1,bench_partial_half_to_ns,67971.9
ossa_simt_eco1,bench_workload_from_ns,1888.12
ossa_simt_eco1,bench_workload_to_ns,54453.1
ossa_simt_eco1,cell_area_um2,10140.1
ossa_simt_eco1,core_area_um2,37635.1
ossa_simt_eco1,die_area_um2,39366
ossa_simt_eco1,excepted_endpoints,592
ossa_simt_eco1,exceptions,19
ossa_simt_eco1,hold_slack_ns,0.012361
ossa_simt_eco1,max_delays_ns,1.25
ossa_simt_eco1,period_ns,1.25
ossa_simt_eco1,power_mw,47.9699
ossa_simt_eco1,setup_slack_ns,0.096544
ossa_simt_eco1,synth_cells,53184
ossa_simt_eco1,timed_endpoints,51566
ossa_simt_eco1,wire_length_um,668884
ossa_simt_eco2,bench_cycles,43000
ossa_simt_eco2,bench_cycles_per_instruction,9.598
ossa_simt_eco2,bench_idle_from_ns,1756.88
ossa_simt_eco2,bench_idle_to_ns,4256.88
ossa_simt_eco2,bench_ls_cycles_per_row,1
ossa_simt_eco2,bench_partial_alt_from_ns,1754.38
ossa_simt_eco2,bench_partial_alt_to_ns,112818
ossa_simt_eco2,bench_partial_half_from_ns,1764.38
ossa_simt_eco2,bench_partial_half_to_ns,67971.9
ossa_simt_eco2,bench_workload_from_ns,1888.12
ossa_simt_eco2,bench_workload_to_ns,54453.1
ossa_simt_eco2,cell_area_um2,10140.1
ossa_simt_eco2,core_area_um2,37635.1
ossa_simt_eco2,die_area_um2,39366
ossa_simt_eco2,excepted_endpoints,592
ossa_simt_eco2,exceptions,19
ossa_simt_eco2,hold_slack_ns,0.013526
ossa_simt_eco2,max_delays_ns,1.25
ossa_simt_eco2,period_ns,1.25
ossa_simt_eco2,power_mw,47.6294
ossa_simt_eco2,setup_slack_ns,0.024219
ossa_simt_eco2,synth_cells,53184
ossa_simt_eco2,timed_endpoints,51566
ossa_simt_eco2,wire_length_um,668884
