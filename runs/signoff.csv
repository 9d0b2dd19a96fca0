name,figure,value
landfall_asap7,bench_adc_interval_cycles,8
landfall_asap7,bench_output_interval_cycles,32
landfall_asap7,bench_power_from_ns,243.3
landfall_asap7,bench_power_to_ns,101303
landfall_asap7,cell_area_um2,8384.26
landfall_asap7,core_area_um2,14611.7
landfall_asap7,die_area_um2,15153
landfall_asap7,excepted_endpoints,760
landfall_asap7,exceptions,10
landfall_asap7,hold_slack_ns,0.005096
landfall_asap7,max_delays_ns,0.8889
landfall_asap7,period_ns,0.8889
landfall_asap7,power_mw,6.96221
landfall_asap7,setup_slack_ns,0.079623
landfall_asap7,synth_cells,49067
landfall_asap7,timed_endpoints,40720
landfall_asap7,wire_length_um,205282
landfall_asap7_eco1,bench_adc_interval_cycles,8
landfall_asap7_eco1,bench_output_interval_cycles,32
landfall_asap7_eco1,bench_power_from_ns,243.3
landfall_asap7_eco1,bench_power_to_ns,101303
landfall_asap7_eco1,cell_area_um2,8345.01
landfall_asap7_eco1,core_area_um2,14668.5
landfall_asap7_eco1,die_area_um2,15210.8
landfall_asap7_eco1,excepted_endpoints,770
landfall_asap7_eco1,exceptions,10
landfall_asap7_eco1,hold_slack_ns,0.004314
landfall_asap7_eco1,max_delays_ns,0.8889
landfall_asap7_eco1,period_ns,0.8889
landfall_asap7_eco1,power_mw,6.96828
landfall_asap7_eco1,setup_slack_ns,0.045372
landfall_asap7_eco1,synth_cells,48680
landfall_asap7_eco1,timed_endpoints,40582
landfall_asap7_eco1,wire_length_um,206858
landfall_ihp,bench_adc_interval_cycles,8
landfall_ihp,bench_output_interval_cycles,32
landfall_ihp,bench_power_from_ns,243.3
landfall_ihp,bench_power_to_ns,614663
landfall_ihp,cell_area_um2,1.14132e+06
landfall_ihp,core_area_um2,1.93614e+06
landfall_ihp,die_area_um2,1.97988e+06
landfall_ihp,excepted_endpoints,768
landfall_ihp,exceptions,10
landfall_ihp,hold_slack_ns,0.085872
landfall_ihp,max_delays_ns,5.5556
landfall_ihp,period_ns,5.5556
landfall_ihp,power_mw,24.2435
landfall_ihp,setup_slack_ns,0.040322
landfall_ihp,synth_cells,99324
landfall_ihp,timed_endpoints,40724
landfall_ihp,wire_length_um,2.68226e+06
landfall_ihp_eco1,bench_adc_interval_cycles,8
landfall_ihp_eco1,bench_output_interval_cycles,32
landfall_ihp_eco1,bench_power_from_ns,243.3
landfall_ihp_eco1,bench_power_to_ns,614663
landfall_ihp_eco1,cell_area_um2,1.12034e+06
landfall_ihp_eco1,core_area_um2,1.9412e+06
landfall_ihp_eco1,die_area_um2,1.98498e+06
landfall_ihp_eco1,excepted_endpoints,782
landfall_ihp_eco1,exceptions,10
landfall_ihp_eco1,hold_slack_ns,0.030497
landfall_ihp_eco1,max_delays_ns,5.5556
landfall_ihp_eco1,period_ns,5.5556
landfall_ihp_eco1,power_mw,24.2011
landfall_ihp_eco1,setup_slack_ns,0.064038
landfall_ihp_eco1,synth_cells,98725
landfall_ihp_eco1,timed_endpoints,40588
landfall_ihp_eco1,wire_length_um,2.67328e+06
