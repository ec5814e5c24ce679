name,figure,value
myrtle_vfi,bench_field_cycles,498741
myrtle_vfi,cell_area_um2,710537
myrtle_vfi,core_area_um2,5.04231e+06
myrtle_vfi,die_area_um2,5.11734e+06
myrtle_vfi,excepted_endpoints,702
myrtle_vfi,exceptions,27
myrtle_vfi,hold_slack_ns,0.026545
myrtle_vfi,max_delays_ns,78.417
myrtle_vfi,period_ns,8.417
myrtle_vfi,power_mw,33.1045
myrtle_vfi,setup_slack_ns,0.29721
myrtle_vfi,synth_cells,29978
myrtle_vfi,timed_endpoints,71689
myrtle_vfi,wire_length_um,4.26268e+06
myrtle_vfi_eco1,bench_field_cycles,498741
myrtle_vfi_eco1,cell_area_um2,717290
myrtle_vfi_eco1,core_area_um2,5.04231e+06
myrtle_vfi_eco1,die_area_um2,5.11734e+06
myrtle_vfi_eco1,excepted_endpoints,714
myrtle_vfi_eco1,exceptions,27
myrtle_vfi_eco1,hold_slack_ns,0.032514
myrtle_vfi_eco1,max_delays_ns,78.417
myrtle_vfi_eco1,period_ns,8.417
myrtle_vfi_eco1,power_mw,27.9806
myrtle_vfi_eco1,setup_slack_ns,0.328403
myrtle_vfi_eco1,synth_cells,31951
myrtle_vfi_eco1,timed_endpoints,71586
myrtle_vfi_eco1,wire_length_um,4.10875e+06
