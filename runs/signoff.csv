name,figure,value
suleja_cas,bench_cycles,83592
suleja_cas,bench_iteration_cycles,10318
suleja_cas,cell_area_um2,684637
suleja_cas,core_area_um2,2.05679e+06
suleja_cas,die_area_um2,2.11928e+06
suleja_cas,excepted_endpoints,2040
suleja_cas,exceptions,16
suleja_cas,hold_slack_ns,0.064398
suleja_cas,max_delays_ns,80.695
suleja_cas,period_ns,8.695
suleja_cas,power_mw,30.9867
suleja_cas,setup_slack_ns,0.969951
suleja_cas,synth_cells,37510
suleja_cas,timed_endpoints,22414
suleja_cas,wire_length_um,2.50946e+06
suleja_cas_eco,bench_cycles,83603
suleja_cas_eco,bench_iteration_cycles,10318
suleja_cas_eco,cell_area_um2,690869
suleja_cas_eco,core_area_um2,2.05679e+06
suleja_cas_eco,die_area_um2,2.11928e+06
suleja_cas_eco,excepted_endpoints,2060
suleja_cas_eco,exceptions,16
suleja_cas_eco,hold_slack_ns,0.072892
suleja_cas_eco,max_delays_ns,80.695
suleja_cas_eco,period_ns,8.695
suleja_cas_eco,power_mw,30.9303
suleja_cas_eco,setup_slack_ns,0.108984
suleja_cas_eco,synth_cells,37620
suleja_cas_eco,timed_endpoints,22448
suleja_cas_eco,wire_length_um,2.55644e+06
