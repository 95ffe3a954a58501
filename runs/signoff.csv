name,figure,value
vcat_ddc,bench_bist_pin_cycles,20368
vcat_ddc,bench_bist_register_cycles,20490
vcat_ddc,bench_counter_write_zero_shift,3
vcat_ddc,bench_cycles,432865
vcat_ddc,bench_cycles_per_word,11.3543
vcat_ddc,bench_irq_event_cycles,3
vcat_ddc,bench_irq_write_cycles,3
vcat_ddc,bench_loa_clear_cycles,12889
vcat_ddc,bench_power_from_ns,3.63011e+06
vcat_ddc,bench_power_to_ns,4.13011e+06
vcat_ddc,cell_area_um2,1.26e+06
vcat_ddc,core_area_um2,7.76712e+06
vcat_ddc,die_area_um2,8.06623e+06
vcat_ddc,excepted_endpoints,923
vcat_ddc,exceptions,23
vcat_ddc,hold_slack_ns,0.068137
vcat_ddc,max_delays_ns,57.468
vcat_ddc,period_ns,9.708
vcat_ddc,power_mw,51.9678
vcat_ddc,setup_slack_ns,0.168407
vcat_ddc,synth_cells,101244
vcat_ddc,timed_endpoints,52466
vcat_ddc,wire_length_um,7.01601e+06
vcat_ddc_eco,bench_bist_pin_cycles,20368
vcat_ddc_eco,bench_bist_register_cycles,20490
vcat_ddc_eco,bench_counter_write_zero_shift,3
vcat_ddc_eco,bench_cycles,432866
vcat_ddc_eco,bench_cycles_per_word,11.3543
vcat_ddc_eco,bench_irq_event_cycles,3
vcat_ddc_eco,bench_irq_write_cycles,3
vcat_ddc_eco,bench_loa_clear_cycles,12889
vcat_ddc_eco,bench_power_from_ns,3.63011e+06
vcat_ddc_eco,bench_power_to_ns,4.13011e+06
vcat_ddc_eco,cell_area_um2,1.23394e+06
vcat_ddc_eco,core_area_um2,7.76712e+06
vcat_ddc_eco,die_area_um2,8.06623e+06
vcat_ddc_eco,excepted_endpoints,925
vcat_ddc_eco,exceptions,23
vcat_ddc_eco,hold_slack_ns,0.076016
vcat_ddc_eco,max_delays_ns,57.468
vcat_ddc_eco,period_ns,9.708
vcat_ddc_eco,power_mw,50.4814
vcat_ddc_eco,setup_slack_ns,0.054548
vcat_ddc_eco,synth_cells,99489
vcat_ddc_eco,timed_endpoints,51922
vcat_ddc_eco,wire_length_um,6.93594e+06
