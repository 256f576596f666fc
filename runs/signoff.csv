name,figure,value
itzehoe_mmse,bench_element_cycles,16
itzehoe_mmse,bench_estimate_cycles,260
itzehoe_mmse,bench_row_cycles,70
itzehoe_mmse,bench_virus_end_ns,21590.8
itzehoe_mmse,bench_virus_start_ns,5954.3
itzehoe_mmse,cell_area_um2,17342.8
itzehoe_mmse,core_area_um2,59906.8
itzehoe_mmse,die_area_um2,62091.2
itzehoe_mmse,excepted_endpoints,844
itzehoe_mmse,exceptions,24
itzehoe_mmse,hold_slack_ns,-0.002323
itzehoe_mmse,max_delays_ns,1.0172
itzehoe_mmse,period_ns,1.0172
itzehoe_mmse,power_mw,110.179
itzehoe_mmse,setup_slack_ns,0.003714
itzehoe_mmse,synth_cells,103993
itzehoe_mmse,timed_endpoints,75547
itzehoe_mmse,wire_length_um,1.09993e+06
