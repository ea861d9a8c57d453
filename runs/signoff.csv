name,figure,value
veneer_chip,bench_sample_msps,61.386
veneer_chip,bench_shift_end_ns,307681
veneer_chip,bench_shift_start_ns,271681
veneer_chip,bench_workload_from_ns,122104
veneer_chip,bench_workload_to_ns,420722
veneer_chip,cell_area_um2,0
veneer_chip,core_area_um2,3.53489e+06
veneer_chip,die_area_um2,6.9169e+06
veneer_chip,excepted_endpoints,43
veneer_chip,exceptions,13
veneer_chip,hold_slack_ns,0.58831
veneer_chip,max_delays_ns,7.3
veneer_chip,period_ns,7.3
veneer_chip,power_mw,44.1363
veneer_chip,setup_slack_ns,2.09777
veneer_chip,synth_cells,44
veneer_chip,timed_endpoints,42
veneer_chip,wire_length_um,15462.6
veneer_chip_shift,bench_sample_msps,61.386
veneer_chip_shift,bench_shift_end_ns,307681
veneer_chip_shift,bench_shift_start_ns,271681
veneer_chip_shift,bench_workload_from_ns,122104
veneer_chip_shift,bench_workload_to_ns,420722
veneer_chip_shift,cell_area_um2,0
veneer_chip_shift,core_area_um2,3.53489e+06
veneer_chip_shift,die_area_um2,6.9169e+06
veneer_chip_shift,excepted_endpoints,43
veneer_chip_shift,exceptions,13
veneer_chip_shift,hold_slack_ns,0.58831
veneer_chip_shift,max_delays_ns,7.3
veneer_chip_shift,period_ns,7.3
veneer_chip_shift,power_mw,43.8682
veneer_chip_shift,setup_slack_ns,2.09777
veneer_chip_shift,synth_cells,44
veneer_chip_shift,timed_endpoints,42
veneer_chip_shift,wire_length_um,15462.6
veneer_core,bench_sample_msps,61.386
veneer_core,bench_shift_end_ns,307681
veneer_core,bench_shift_start_ns,271681
veneer_core,bench_workload_from_ns,122104
veneer_core,bench_workload_to_ns,420722
veneer_core,cell_area_um2,1.34512e+06
veneer_core,core_area_um2,3.47701e+06
veneer_core,die_area_um2,3.4969e+06
veneer_core,excepted_endpoints,667
veneer_core,exceptions,11
veneer_core,hold_slack_ns,0.030644
veneer_core,max_delays_ns,7.3
veneer_core,period_ns,7.3
veneer_core,power_mw,43.7776
veneer_core,setup_slack_ns,0.094891
veneer_core,synth_cells,61492
veneer_core,timed_endpoints,52240
veneer_core,wire_length_um,4.20323e+06
veneer_core_shift,bench_sample_msps,61.386
veneer_core_shift,bench_shift_end_ns,307681
veneer_core_shift,bench_shift_start_ns,271681
veneer_core_shift,bench_workload_from_ns,122104
veneer_core_shift,bench_workload_to_ns,420722
veneer_core_shift,cell_area_um2,1.34512e+06
veneer_core_shift,core_area_um2,3.47701e+06
veneer_core_shift,die_area_um2,3.4969e+06
veneer_core_shift,excepted_endpoints,667
veneer_core_shift,exceptions,11
veneer_core_shift,hold_slack_ns,0.030644
veneer_core_shift,max_delays_ns,7.3
veneer_core_shift,period_ns,7.3
veneer_core_shift,power_mw,43.9909
veneer_core_shift,setup_slack_ns,0.094891
veneer_core_shift,synth_cells,61492
veneer_core_shift,timed_endpoints,52240
veneer_core_shift,wire_length_um,4.20323e+06
