name,figure,value
myrtle_vfi,bench_field_cycles,498741
myrtle_vfi,cell_area_um2,713491
myrtle_vfi,core_area_um2,5.04231e+06
myrtle_vfi,die_area_um2,5.1421e+06
myrtle_vfi,excepted_endpoints,765
myrtle_vfi,exceptions,28
myrtle_vfi,hold_slack_ns,0.035285
myrtle_vfi,max_delays_ns,78.417
myrtle_vfi,period_ns,8.417
myrtle_vfi,power_mw,28.5519
myrtle_vfi,setup_slack_ns,0.18536
myrtle_vfi,synth_cells,30781
myrtle_vfi,timed_endpoints,73639
myrtle_vfi,wire_length_um,4.15044e+06
